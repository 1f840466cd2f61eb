#!/usr/bin/env python3
# ============================================================================
# masks_bad.py: copies of the base GDS with one change each
# ============================================================================
# Usage: masks_bad.py BASE_GDS WORK_DIR

import os
import sys

import klayout.db as db

base_gds, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)


def first_shape(cell, layout, layer, datatype):
    layer_index = layout.find_layer(layer, datatype)
    if layer_index is None:
        sys.exit(f"masks_bad: no layer {layer}/{datatype} in {base_gds}")
    for shape in cell.shapes(layer_index).each():
        return shape
    sys.exit(f"masks_bad: {cell.name} holds no shape on {layer}/{datatype}")


def first_instance(cell, layout, master):
    for instance in cell.each_inst():
        if layout.cell(instance.cell_index).name == master:
            return instance
    sys.exit(f"masks_bad: {cell.name} holds no instance of {master}")


def write_case(name, change):
    layout = db.Layout()
    layout.read(base_gds)
    top = layout.top_cell()
    print(f"{name}: {change(layout, top)}")
    layout.write(os.path.join(work, f"{name}.gds"))


# ----------------------------------------------------------------------------
# Base-layer changes
# ----------------------------------------------------------------------------
def add_top_metal(layout, top):
    layer_index = layout.layer(126, 0)
    box = db.Box(500000, 900000, 510000, 910000)
    top.shapes(layer_index).insert(box)
    return f"TopMetal1 box {box} added in {top.name}"


def move_gate(layout, top):
    cell = layout.cell("sg13g2_inv_1")
    shape = first_shape(cell, layout, 5, 0)
    shape.transform(db.Trans(0, 50))
    return "GatPoly shape of sg13g2_inv_1 moved up by 0.05 um"


def move_cell(layout, top):
    instance = first_instance(top, layout, "sg13g2_nand2_1")
    before = instance.trans
    instance.transform(db.Trans(480, 0))
    return f"sg13g2_nand2_1 at {before} moved east by one site"


def add_cell(layout, top):
    source = layout.cell("sg13g2_inv_1")
    copy = layout.create_cell("sg13g2_inv_1_eco")
    copy.copy_tree(source)
    top.insert(db.CellInstArray(copy.cell_index(), db.Trans(600000, 900000)))
    return f"sg13g2_inv_1_eco, a copy of sg13g2_inv_1, added and placed in {top.name}"


# ----------------------------------------------------------------------------
# Metal changes
# ----------------------------------------------------------------------------
def move_metal2(layout, top):
    shape = first_shape(top, layout, 10, 0)
    shape.transform(db.Trans(0, 200))
    return f"Metal2 shape of {top.name} moved up by 0.2 um"


def add_via1(layout, top):
    via = layout.cell("VIA_Via1_YY")
    if via is None:
        sys.exit(f"masks_bad: no cell VIA_Via1_YY in {base_gds}")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(577680, 920430)))
    return f"VIA_Via1_YY added in {top.name}"


write_case("topmetal1_added", add_top_metal)
write_case("gatpoly_moved", move_gate)
write_case("cell_moved", move_cell)
write_case("cell_added", add_cell)
write_case("metal2_moved", move_metal2)
write_case("via1_added", add_via1)

#!/usr/bin/env python3
# ============================================================================
# compare_masks.py: GDS layer differences against the base, cell by cell
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

import klayout.db as db

METAL_ONLY = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
SHAPE_KINDS = ["polygon", "path", "box", "text", "edge", "edge_pair"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names of the PDK
# ----------------------------------------------------------------------------
def read_layer_names(path):
    if not os.path.isfile(path):
        raise InputError(f"missing layer properties {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"unreadable layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            if name.split(".")[0] in METAL_ONLY:
                raise InputError(f"{path}: source '{source}' of {name} unreadable")
            continue
        names.setdefault((int(match.group(1)), int(match.group(2))), name)

    metal_only = defaultdict(list)
    for number, name in sorted(names.items()):
        if name.split(".")[0] in METAL_ONLY:
            metal_only[name.split(".")[0]].append(number)
    missing = [layer for layer in METAL_ONLY if layer not in metal_only]
    if missing:
        raise InputError(f"{path} names no {', '.join(missing)}")
    return names, metal_only


def layer_label(number, names):
    return names.get(number, "unnamed")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_gds(path):
    if not os.path.isfile(path):
        raise InputError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise InputError(f"unreadable GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError(f"{path} has {len(tops)} top cells, expected one")
    return layout


# Layers that a cell and its children hold shapes on
class CellLayers:
    def __init__(self, layout):
        self.layout = layout
        self.cache = {}

    def __call__(self, cell_index):
        if cell_index not in self.cache:
            cell = self.layout.cell(cell_index)
            found = set()
            for layer_index in self.layout.layer_indexes():
                if not cell.bbox(layer_index).empty():
                    info = self.layout.get_info(layer_index)
                    found.add((info.layer, info.datatype))
            self.cache[cell_index] = found
        return self.cache[cell_index]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Side a is the base and side b the new GDS. A via is a cell of its own in
# the flow's GDS, so an added or removed instance of a cell whose shapes are
# all on metal-only layers is a metal change and is counted on those layers.
class Differences:
    def __init__(self, base, new, metal_layers):
        self.layouts = {"a": base, "b": new}
        self.cell_layers = {"a": CellLayers(base), "b": CellLayers(new)}
        self.metal_layers = metal_layers
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(lambda: {"added": 0, "removed": 0, "cells": set()})
        self.vias = defaultdict(lambda: {"added": 0, "removed": 0, "cells": set()})
        self.instances = defaultdict(lambda: {"added": 0, "removed": 0})
        self.cells_only = {"a": [], "b": []}
        self.layers_only = {"a": [], "b": []}
        self.dbu = None

    def is_metal(self, layers):
        return bool(layers) and layers <= self.metal_layers

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side):
        def record(*arguments):
            entry = self.shapes[self.layer]
            entry["added" if side == "b" else "removed"] += 1
            entry["cells"].add(self.cell)
        return record

    def instance(self, side):
        def record(array, property_id):
            count = max(array.size(), 1)
            child = self.layouts[side].cell(array.cell_index)
            layers = self.cell_layers[side](array.cell_index)
            change = "added" if side == "b" else "removed"
            if self.is_metal(layers):
                for layer in layers:
                    self.vias[layer][change] += count
                    self.vias[layer]["cells"].add(self.cell)
            else:
                self.instances[(self.cell, child.name)][change] += count
        return record

    def cell_only(self, side):
        def record(cell):
            self.cells_only[side].append((cell.name, self.is_metal(self.cell_layers[side](cell.cell_index()))))
        return record

    def layer_only(self, side):
        def record(info):
            self.layers_only[side].append((info.layer, info.datatype))
        return record

    def dbu_differs(self, dbu_a, dbu_b):
        self.dbu = (dbu_a, dbu_b)

    def explained(self):
        return bool(self.shapes or self.vias or self.instances or self.cells_only["a"]
                    or self.cells_only["b"] or self.dbu)


def compare(base, new, metal_layers):
    found = Differences(base, new, metal_layers)
    diff = db.LayoutDiff()
    diff.on_begin_cell = found.begin_cell
    diff.on_begin_layer = found.begin_layer
    for kind in SHAPE_KINDS:
        setattr(diff, f"on_{kind}_in_a_only", found.shape("a"))
        setattr(diff, f"on_{kind}_in_b_only", found.shape("b"))
    diff.on_instance_in_a_only = found.instance("a")
    diff.on_instance_in_b_only = found.instance("b")
    diff.on_cell_in_a_only = found.cell_only("a")
    diff.on_cell_in_b_only = found.cell_only("b")
    diff.on_layer_in_a_only = found.layer_only("a")
    diff.on_layer_in_b_only = found.layer_only("b")
    diff.on_dbu_differs = found.dbu_differs

    # Missing layers are compared as empty ones so that their shapes are
    # counted one by one
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers
    equal = diff.compare(base, new, flags)
    return equal, found


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def report(args, base, new, names, metal_only, equal, found):
    failures = []
    metal_layers = {number for numbers in metal_only.values() for number in numbers}

    for label, path, layout in (("new", args.new, new), ("base", args.base, base)):
        print(f"{label:<6}{path}: {layout.cells()} cells, top {layout.top_cells()[0].name}")
    if base.top_cells()[0].name != new.top_cells()[0].name:
        failures.append(f"top cell: {new.top_cells()[0].name} in the new GDS, {base.top_cells()[0].name} in the base")

    print()
    print(f"Metal-only layers in {os.path.basename(args.lyp)}")
    for layer in METAL_ONLY:
        print(f"  {layer:<8}" + " ".join(f"{number}/{datatype}" for number, datatype in metal_only[layer]))

    used = set()
    for layout in (base, new):
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            used.add((info.layer, info.datatype))
    unnamed = sorted(number for number in used if number not in names)
    if unnamed:
        print()
        print("Layers that the PDK does not name: " + " ".join(f"{number}/{datatype}" for number, datatype in unnamed))

    if found.dbu:
        failures.append(f"database unit: {found.dbu[1]} um in the new GDS, {found.dbu[0]} um in the base")

    print()
    print("Layers that differ")
    differing = sorted(set(found.shapes) | set(found.vias))
    if differing:
        print(f"  {'layer':<22}{'gds':<9}{'cells':>6}{'shapes added':>14}{'removed':>9}{'vias added':>12}{'removed':>9}")
    else:
        print("  none")
    for number in differing:
        shapes = found.shapes.get(number, {"added": 0, "removed": 0, "cells": set()})
        vias = found.vias.get(number, {"added": 0, "removed": 0, "cells": set()})
        cells = shapes["cells"] | vias["cells"]
        gds = f"{number[0]}/{number[1]}"
        print(f"  {layer_label(number, names):<22}{gds:<9}{len(cells):>6}{shapes['added']:>14}"
              f"{shapes['removed']:>9}{vias['added']:>12}{vias['removed']:>9}")
        if number not in metal_layers:
            failures.append(f"layer {layer_label(number, names)} ({gds}): {shapes['added']} shapes added, "
                            f"{shapes['removed']} removed in {len(cells)} cells ({', '.join(sorted(cells)[:3])})")

    for (parent, child), counts in sorted(found.instances.items()):
        failures.append(f"instances: {parent} holds {counts['added']} instances of {child} only in the new GDS "
                        f"and {counts['removed']} only in the base")

    for side, label in (("b", "the new GDS"), ("a", "the base")):
        metal_cells = [name for name, metal in found.cells_only[side] if metal]
        other_cells = [name for name, metal in found.cells_only[side] if not metal]
        if metal_cells:
            print(f"Cells only in {label}, metal-only layers: {' '.join(sorted(metal_cells))}")
        if other_cells:
            failures.append(f"cells: {len(other_cells)} only in {label} ({' '.join(sorted(other_cells)[:5])})")
        for number in found.layers_only[side]:
            print(f"Layer {layer_label(number, names)} ({number[0]}/{number[1]}) only in {label}")

    if not equal and not found.explained():
        failures.append("the layouts differ, but no layer, instance or cell difference was reported")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"FAIL  masks: {len(failures)} differences outside Metal1 to Metal5 and Via1 to Via4")
        return 1
    if differing:
        print(f"PASS  masks: {len(differing)} layers differ, all of them within Metal1 to Metal5 and Via1 to Via4")
    else:
        print("PASS  masks: no layer differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="GDS layer differences against the base")
    parser.add_argument("new", metavar="NEW_GDS")
    parser.add_argument("base", metavar="BASE_GDS")
    parser.add_argument("--lyp", required=True, help="layer properties of the PDK")
    args = parser.parse_args()

    try:
        names, metal_only = read_layer_names(args.lyp)
        base = read_gds(args.base)
        new = read_gds(args.new)
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 1

    metal_layers = {number for numbers in metal_only.values() for number in numbers}
    equal, found = compare(base, new, metal_layers)
    return report(args, base, new, names, metal_only, equal, found)


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# layout_image.py: PNG picture of a placed DEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image_file")
parser.add_argument("height", nargs="?", type=int, default=1600)
parser.add_argument("--units", action="store_true",
                    help="colour the standard cells by top-level unit")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
masters = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# Layout
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram_dir, master + ".lef") for master in masters]
config.produce_blockages = True
config.produce_obstructions = False
config.produce_cell_outlines = True
config.instance_property_name = "name"

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()
die = top.dbbox()
view.clear_layers()


def show_layer(index, colour, hollow=False, line_width=1):
    info = layout.get_info(index)
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.width = line_width
    view.insert_layer(view.end_layers(), props)


# ----------------------------------------------------------------------------
# Default picture
# ----------------------------------------------------------------------------
# Cell outlines, blockages, supply straps and pins only
if not args.units:
    colours = {
        "OUTLINE": 0x4A7F3A,
        "PLACEMENT_BLK": 0xE0A000,
        "TopMetal1": 0x3050C0,
        "Metal3.PIN": 0xC02040,
        "Metal4.PIN": 0xC02040,
    }
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in colours:
            show_layer(index, colours[name], hollow=(name == "OUTLINE"))
    frame = die

# ----------------------------------------------------------------------------
# Unit picture
# ----------------------------------------------------------------------------
# Units by the first level of the instance path
units = [
    ("beam banks (u_beam_in)",             ["u_beam_in"],              0x1F77B4),
    ("lane 0 (gen_lane[0])",               ["gen_lane[0]"],            0xD62728),
    ("lane 1 (gen_lane[1])",               ["gen_lane[1]"],            0x2CA02C),
    ("lane 2 (gen_lane[2])",               ["gen_lane[2]"],            0xFF7F0E),
    ("accumulator file (u_acc_file)",      ["u_acc_file"],             0x9467BD),
    ("feed path (u_feed_path)",            ["u_feed_path"],            0x17BECF),
    ("feed output (u_feed_out)",           ["u_feed_out"],             0x8C564B),
    ("power monitor (u_power_monitor)",    ["u_power_monitor"],        0xE377C2),
    ("registers, bus (u_regs, u_ahb)",     ["u_regs", "u_ahb"],        0xBCBD22),
    ("other top-level cells",              [],                         0xA0A0A0),
]

# SRAM roles by instance path
roles = [
    (r"gen_lane\[(\d)\]\.u_lane/u_weight_ram/", "weight list {}"),
    (r"u_feed_path/u_table_ram/",               "predistortion table"),
    (r"u_power_monitor/u_power_ram/",           "power sums"),
]
expected_roles = {"weight list 0", "weight list 1", "weight list 2",
                  "predistortion table", "power sums"}

# Fill and decap cells belong to no unit
physical_only = ("sg13g2_fill", "sg13g2_decap")

# Spare cells by cluster, from the prefix in the flow settings
settings = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")
with open(settings) as file:
    match = re.search(r"^set spare_prefix\s+(\S+)\s*$", file.read(), re.M)
if match is None:
    sys.exit(f"layout_image: no spare_prefix in {settings}")
spare_cluster = re.compile(re.escape(match.group(1)) + r"_x\d{4}_y\d{4}(?=_)")
spare_colour = 0x000000

if args.units:
    unit_layers = [layout.layer(1000 + number, 0) for number in range(len(units))]
    unit_of = {}
    for number, (label, tops, colour) in enumerate(units):
        for name in tops:
            unit_of[name] = number
    other = len(units) - 1

    macro_layer = layout.layer(1100, 0)
    text_layer = layout.layer(1101, 0)
    die_layer = layout.layer(1102, 0)

    # Cells, spares and macros
    counts = [0] * len(units)
    macros = []
    clusters = {}
    spare_count = 0
    for inst in top.each_inst():
        name = inst.property("name")
        master = inst.cell.name
        if name is None or master.startswith(physical_only):
            continue
        if master in masters:
            macros.append((name, inst.bbox()))
            continue
        match = spare_cluster.match(name)
        if match:
            box = clusters.get(match.group(0), db.Box())
            clusters[match.group(0)] = box + inst.bbox()
            spare_count += 1
            continue
        if not master.startswith("sg13g2_"):
            sys.exit(f"layout_image: unknown master {master} of {name}")
        number = unit_of.get(name.split("/")[0].split(".")[0], other)
        counts[number] += 1
        top.shapes(unit_layers[number]).insert(inst.bbox())
    empty = [label for (label, tops, colour), count in zip(units, counts) if tops and count == 0]
    if empty:
        sys.exit("layout_image: no cells in " + ", ".join(empty))

    # Text as polygons, so that it scales with the picture
    text_height = die.height() / 60
    spare_layer = layout.layer(1103, 0)
    font = db.TextGenerator.default_generator()
    magnification = text_height / font.dheight()

    def insert_text(string, x, y, rotate=False):
        region = font.text(string, layout.dbu, magnification)
        angle = 90 if rotate else 0
        region.transform(db.ICplxTrans(1.0, angle, False, x, y))
        top.shapes(text_layer).insert(region)
        return region.bbox()

    # SRAM outlines and roles
    found = set()
    for name, box in macros:
        role = None
        for pattern, template in roles:
            match = re.match(pattern, name)
            if match:
                role = template.format(*match.groups())
        if role is None:
            sys.exit(f"layout_image: no role for SRAM {name}")
        if role in found:
            sys.exit(f"layout_image: two SRAMs for {role}")
        found.add(role)
        top.shapes(macro_layer).insert(box)
        label_length = font.text(role, layout.dbu, magnification).bbox().width()
        x = box.center().x + int(text_height / layout.dbu / 2)
        y = box.center().y - label_length // 2
        insert_text(role, x, y, rotate=True)
    missing = expected_roles - found
    if missing:
        sys.exit("layout_image: SRAM not found: " + ", ".join(sorted(missing)))

    # Legend east of the die
    top.shapes(die_layer).insert(die)
    step = int(1.7 * text_height / layout.dbu)
    swatch = int(text_height / layout.dbu)
    x = int((die.right + 2 * text_height) / layout.dbu)
    y = int((die.top - text_height) / layout.dbu)
    legend = db.Box(x, y, x, y)
    for number, (label, tops, colour) in enumerate(units):
        top.shapes(unit_layers[number]).insert(db.Box(x, y - swatch, x + swatch, y))
        legend += insert_text(label, x + 2 * swatch, y - swatch)
        y -= step
    top.shapes(macro_layer).insert(db.Box(x, y - swatch, x + swatch, y))
    legend += insert_text("SRAM macro", x + 2 * swatch, y - swatch)

    # One square of the swatch's size per spare cluster, since single
    # spare cells are too small to see
    if clusters:
        y -= step
        top.shapes(spare_layer).insert(db.Box(x, y - swatch, x + swatch, y))
        legend += insert_text("spare cells", x + 2 * swatch, y - swatch)
        half = swatch // 2
        for box in clusters.values():
            centre = box.center()
            top.shapes(spare_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    for number, (label, tops, colour) in enumerate(units):
        show_layer(unit_layers[number], colour)
    show_layer(macro_layer, 0x000000, hollow=True, line_width=2)
    show_layer(spare_layer, spare_colour)
    show_layer(text_layer, 0x000000)
    show_layer(die_layer, 0x000000, hollow=True)
    frame = (die + legend.to_dtype(layout.dbu)).enlarged(text_height / 2, text_height / 2)

    for number, (label, tops, colour) in enumerate(units):
        print(f"{label:<34} {counts[number]:>7}")
    print(f"{'total':<34} {sum(counts):>7}")
    if clusters:
        print(f"{'spare cells':<34} {spare_count:>7} in {len(clusters)} clusters")

# Picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(frame)
width = int(args.height * frame.width() / frame.height())
view.save_image(args.image_file, width, args.height)

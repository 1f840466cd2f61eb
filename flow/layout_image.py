# ============================================================================
# layout_image.py: PNG picture of a placed DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]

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

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Cell outlines, blockages, supply straps and pins only
colours = {
    "OUTLINE": 0x4A7F3A,
    "PLACEMENT_BLK": 0xE0A000,
    "TopMetal1": 0x3050C0,
    "Metal3.PIN": 0xC02040,
    "Metal4.PIN": 0xC02040,
}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colours:
        continue
    props = lay.LayerProperties()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colours[info.name]
    props.frame_color = colours[info.name]
    props.dither_pattern = 1 if info.name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), props)

# Picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = layout.top_cell().dbbox()
view.zoom_box(box)
height = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
width = int(height * box.width() / box.height())
view.save_image(image_file, width, height)

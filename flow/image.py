import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, content = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
lef = os.path.join(platform, "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    + [os.path.join(lef, f"{name}.lef") for name in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")]
)
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_obstructions = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_labels = False
config.produce_lef_labels = False

# fill colour, frame colour and dither pattern (0 solid, 1 hollow) by layer
styles = {
    "OUTLINE": (0xFFFFFF, 0x9A9A9A, 1),
    "M4.OBS": (0x4A7FB5, 0x1F3F66, 0),
    "PLACEMENT_BLK": (0xE8A33D, 0xE8A33D, 9),
    "M2": (0xB8C4D6, 0xB8C4D6, 0),
    "M3": (0xD9B382, 0xD9B382, 0),
    "M4": (0x9FC79F, 0x9FC79F, 0),
    "M5": (0x3FA34D, 0x3FA34D, 0),
    "M6": (0x8E5CC2, 0x8E5CC2, 0),
    "M7": (0xC2465C, 0xC2465C, 0),
    "M8": (0x2FA3A3, 0x2FA3A3, 0),
    "M9": (0x6B6B6B, 0x6B6B6B, 0),
}
# the grid stage shows the straps, the routed stages the wires and macros, the others the cells and macros
if content == "grid":
    order = ["OUTLINE", "M4.OBS", "M5", "M6", "M7", "M8", "M9"]
elif content == "wires":
    order = ["M2", "M3", "M4", "M5", "M6", "M7", "M4.OBS"]
else:
    order = ["M4.OBS", "PLACEMENT_BLK", "OUTLINE"]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(def_file, options, False)
layout = view.cellview(cellview).layout()
view.clear_layers()
present = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name in order:
    if name not in present:
        continue
    info = present[name]
    fill, frame, pattern = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1000)

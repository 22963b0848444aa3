import os
import sys

import klayout.db as db
import klayout.lay as lay

# klayout -zz -r picture.py -rd def_file=... -rd lef_files="a.lef b.lef" -rd image=... [-rd layers="M1 M2"]
def_file = globals().get("def_file") or os.environ["PICTURE_DEF"]
lef_files = (globals().get("lef_files") or os.environ["PICTURE_LEFS"]).split()
image = globals().get("image") or os.environ["PICTURE_PNG"]
shown = (globals().get("layers") or os.environ.get("PICTURE_LAYERS", "")).split()
width = int(globals().get("width") or os.environ.get("PICTURE_WIDTH", "1600"))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("draw-cell-box", "false")
view.set_config("cell-box-visible", "false")

layout = view.active_cellview().layout()
palette = {
    "OUTLINE": 0x909090,
    "PLACEMENT_BLK": 0xf0c0c0,
    "M1": 0x4060c0,
    "M2": 0x40a0ff,
    "M3": 0x40c080,
    "M4": 0xe0a020,
    "M5": 0xc040c0,
    "M6": 0xe04040,
    "M7": 0x806040,
    "M8": 0x208080,
    "M9": 0x404040,
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    base = name.split(".")[0]
    if name.endswith(".LABEL"):
        continue
    if shown and base not in shown and name not in ("OUTLINE", "PLACEMENT_BLK"):
        continue
    if base not in palette and name not in palette:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{name}" if info.layer < 0 else f"{info.layer}/{info.datatype}"
    props.source_layer_index = index
    colour = palette.get(name, palette.get(base))
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 5 if name == "OUTLINE" else 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

box = layout.top_cell().dbbox()
height = int(width * box.height() / max(box.width(), 1e-9))
height = max(200, min(height, 4 * width))
if hasattr(view, "resize"):
    view.resize(width, height)
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(image, width, height)
print(f"picture: {image} {width}x{height}")

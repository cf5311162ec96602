"""Layout picture of a stage's DEF, drawn by KLayout: cell and macro outlines, blockages and the top-metal grid."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, lef_list = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (255/0)"
options.lefdef_config.produce_blockages = True
options.lefdef_config.placement_blockage_layer = "PLACEMENT_BLK (254/0)"

view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "false",
                   "ghost-cells-visible": "false", "min-inst-label-size": "100000"}.items():
    view.set_config(key, value)
view.load_layout(definition, options, True)
layout = view.active_cellview().layout()

# Outlines in grey, placement blockages and the keep-out in red, the grid's top metals faint;
# a routed DEF also shows its signal wires on Metal2 to Metal5
colours = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0xd02020, "TopMetal1": 0xc0a000, "TopMetal2": 0x2060d0,
           "Metal2": 0x80c080, "Metal3": 0x8080e0, "Metal4": 0xe0a060, "Metal5": 0xc080c0}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name or ""
    colour = next((value for key, value in colours.items() if name.startswith(key)), None)
    if colour is None or name.endswith(("PIN", "LABEL")) or "VIA" in name.upper():
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1" if not name else f"{name}@1"
    node.source_layer_index = index
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name.startswith("OUTLINE") else 5
    view.insert_layer(view.end_layers(), node)

view.max_hier_levels = 2
view.zoom_fit()
# Square picture, 1600 pixels unless PICTURE_SIZE says otherwise
size = int(os.environ.get("PICTURE_SIZE", "1600"))
view.save_image(picture, size, size)

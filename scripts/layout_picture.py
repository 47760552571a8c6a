# ============================================================================
# layout_picture.py : picture of a placed or routed DEF
# ============================================================================
# klayout -zz -r scripts/layout_picture.py -rd lefs="A.lef .." -rd def=X.def -rd png=X.png
#   [-rd size=WIDTHxHEIGHT]

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

# Signal wires of a routed DEF would hide the grid, so only supply wires are drawn
options.lefdef_config.produce_routing = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(globals()["def"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Instances drawn as boxes on layers of their own
macros = layout.layer(db.LayerInfo(100, 0, "MACRO"))
cells = layout.layer(db.LayerInfo(101, 0, "CELL"))
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        top.shapes(macros).insert(instance.bbox())
    elif not instance.cell.name.startswith("VIA"):
        top.shapes(cells).insert(instance.bbox())

# Colours by layer: cells, macros, supply straps, pins
styles = [
    ("CELL",     "#b0b0b0", "#e4e4e4", 0),
    ("MACRO",    "#1f4e79", "#9dc3e6", 0),
    ("M5",       "#c00000", "#c00000", 0),
    ("M6",       "#2e7d32", "#2e7d32", 0),
    ("M4.PIN",   "#7030a0", "#7030a0", 0),
    ("M5.PIN",   "#7030a0", "#7030a0", 0),
    ("M4.LABEL", "#000000", "#000000", 0),
    ("M5.LABEL", "#000000", "#000000", 0),
]
view.clear_layers()
for name, frame, fill, dither in styles:
    found = [i for i in layout.layer_indexes() if layout.get_info(i).name == name]
    if not found:
        continue
    info = layout.get_info(found[0])
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

# Only the top level: straps, pins and the boxes above
view.min_hier_levels = 0
view.max_hier_levels = 1
view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "2400x1050").split("x"))
view.save_image(png, width, height)

# Picture of a placed or routed design: klayout -zz -r scripts/layout_image.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef"
import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lefs.split()]
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_pin_names = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.read_lef_with_def = True
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)

# Instances become boxes on one layer per kind (macros, registers, buffers, other logic), and texts go, so
# that no cell or pin name clutters the picture
top = layout.top_cell()
kinds = {
    "macro": (layout.layer(pya.LayerInfo(2001, 0, "MACRO")), 0x3060c0),
    "register": (layout.layer(pya.LayerInfo(2002, 0, "REGISTER")), 0xe08a20),
    "buffer": (layout.layer(pya.LayerInfo(2003, 0, "BUFFER")), 0x40a050),
    "logic": (layout.layer(pya.LayerInfo(2004, 0, "LOGIC")), 0xb8b8b8),
}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_"):
        if instance.cell.is_proxy() or name.startswith("RM_") or name.startswith("ete_"):
            kind = "macro"
        else:
            continue
    elif name.startswith(("sg13g2_df", "sg13g2_sdf")):
        kind = "register"
    elif name.startswith(("sg13g2_buf", "sg13g2_dlygate")):
        kind = "buffer"
    elif name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    else:
        kind = "logic"
    top.shapes(kinds[kind][0]).insert(instance.bbox())
top.clear_insts()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    texts = [shape for shape in shapes.each(pya.Shapes.STexts)]
    for shape in texts:
        shapes.erase(shape)

view = pya.LayoutView()
view.show_layout(layout, False)

# Wiring from Metal2 up, by layer
colours = {
    "Metal2": 0x2f7fd0, "Metal3": 0x2fa060, "Metal4": 0xd08a2f, "Metal5": 0xb04fc0, "TopMetal1": 0xd04040,
}
view.clear_layers()
for kind, (index, colour) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{2001 + list(kinds).index(kind)}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    base = (info.name or "").split(".")[0]
    if base not in colours:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = colours[base]
    node.frame_color = colours[base]
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.update_content()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "1200"))
box = top.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(png, width, height)

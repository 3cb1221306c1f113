# Draws a placed or routed DEF as a PNG: cell area grey, SRAMs and their keep-outs red.
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF PNG
import os
import sys

import pya

def_file = sys.argv[1]
png_file = sys.argv[2]
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# LEF views of the kit
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_folder, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef")]
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

# cell outlines and placement blockages only
style = {"OUTLINE": (0xb8c4d0, 0), "PLACEMENT_BLK": (0xc0392b, 5)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = props.source_name.split(" ")[0]
    props.visible = name in style
    if name in style:
        props.fill_color = style[name][0]
        props.frame_color = style[name][0]
        props.dither_pattern = style[name][1]
    view.set_layer_properties(node, props)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 600, 600)

# Draws a routed GDS as a PNG: M2 to M7 as drawn, power straps included.
# Usage: $PYTHON_EXE scripts/layout_routed_picture.py GDS PNG
import os
import sys

import pya

gds_file = sys.argv[1]
png_file = sys.argv[2]
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.max_hier()

# signal layers only, each in one solid colour
colors = {"M2": 0x5dade2, "M3": 0x48c9b0, "M4": 0xf4d03f, "M5": 0xeb984e, "M6": 0xaf7ac5, "M7": 0x566573}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    words = (props.name or "").split()
    layer = words[3] if len(words) >= 5 else ""
    shown = layer in colors and words[4] == "drawing"
    props.visible = shown
    if shown:
        props.fill_color = colors[layer]
        props.frame_color = colors[layer]
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png_file, 600, 600)

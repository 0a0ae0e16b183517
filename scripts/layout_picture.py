import os
import sys

import pya

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd picture=FILE
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#000000")
view.max_hier()

# Signal metals M4 to M7 only: the rails, the dense lower metals and the M8 and M9 mesh
# and the cells' boundaries would cover them
shown = {"M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    node.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, node)
    layer.next()

view.zoom_fit()
view.save_image(picture, 1600, 1000)
if not os.path.exists(picture):
    sys.exit(f"PICTURE nothing written to {picture}")
print(f"PICTURE {picture}")

import sys
import pya

boxes_file, picture = sys.argv[1], sys.argv[2]

# Usage bands over the summed capacity of the signal layers
bands = [(0.5, 0x1a3a6b), (0.7, 0x2e8b57), (0.8, 0xd4c11a), (0.9, 0xff8c00), (9.9, 0xff2020)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
names = [f"band{index}" for index in range(len(bands))] + ["macro", "keepout", "outline"]
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(names)}
for line in open(boxes_file):
    kind, value, x1, y1, x2, y2 = line.split()
    box = pya.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "cell":
        band = next(index for index, (limit, color) in enumerate(bands) if float(value) < limit)
        top.shapes(layers[f"band{band}"]).insert(box)
    else:
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.clear_layers()
colors = [color for limit, color in bands] + [0x707070, 0xb0b0b0, 0x909090]
for name, color in zip(names, colors):
    node = pya.LayerPropertiesNode()
    node.source = f"{names.index(name) + 1}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = {"keepout": 5, "outline": 1}.get(name, 0)
    if name == "macro":
        node.dither_pattern = 9
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1000)

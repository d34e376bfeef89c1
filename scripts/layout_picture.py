# Draws the boxes from scripts/layout_boxes.tcl as a PNG, for the README and runs/.
# klayout -zz -r scripts/layout_picture.py -rd boxes=X.txt -rd png=X.png
import pya

STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "blockage": (0xc8c8c8, 0x606060, 5),
    "block": (0xd9e4f2, 0x1f3f6f, 1),
    "sram": (0xf2c48d, 0x8a4b00, 0),
    "cell": (0x6f93c4, 0x6f93c4, 0),
    "tap": (0xb0b0b0, 0xb0b0b0, 0),
    "gate": (0xd02020, 0xd02020, 0),
    "trunk": (0x1a9a2a, 0x1a9a2a, 0),
}
ORDER = ["die", "blockage", "block", "cell", "tap", "sram", "gate", "trunk"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(ORDER)}

with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        shape = pya.DBox(x0, y0, x1, y1)
        if kind in ("gate", "trunk"):
            shape = shape.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    kind = ORDER[properties.source_layer]
    fill, frame, dither = STYLE[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, int(globals().get("width", 1000)), int(globals().get("height", 600)))

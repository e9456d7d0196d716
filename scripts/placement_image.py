# Draws the boxes from placement_boxes.tcl as a PNG: klayout -zz -rd boxes=FILE -rd image=PNG -r THIS
import pya

colors = {
    "die": (0x000000, False),
    "core": (0x808080, False),
    "cell": (0x9db4d6, True),
    "register": (0x2f5f9e, True),
    "tap": (0xb0b0b0, True),
    "macro": (0xe8a33d, True),
    "pin": (0xc0392b, True),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
numbers = {kind: number for number, kind in enumerate(colors, start=1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}

die = None
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            die = box
        # Pins are a fraction of a pixel, so they are drawn larger
        if kind == "pin":
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (color, filled) in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0"
    properties.source_layer_index = layers[kind]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = 800
view.save_image(image, width, round(width * die.height() / die.width()) + 20)

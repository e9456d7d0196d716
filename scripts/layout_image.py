# Picture of a routed layout: the signal layers M2 to M7 of the GDS, each in a
# colour of its own, with the die outline. The supply mesh on M8 and M9 is left
# out, since it would cover everything.
# Run as: klayout -zz -r scripts/layout_image.py -rd gds=FILE -rd png=FILE
import pya

LAYERS = [  # (name, GDS layer/datatype, colour)
    ("M2", "20/0", 0x9ecae1),
    ("M3", "30/0", 0x74c476),
    ("M4", "40/0", 0xfdae6b),
    ("M5", "50/0", 0x9e9ac8),
    ("M6", "60/0", 0xe377c2),
    ("M7", "70/0", 0xd62728),
    ("outline", "235/5", 0x000000),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for name, source, colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 1600, 1040)
print("wrote", png)

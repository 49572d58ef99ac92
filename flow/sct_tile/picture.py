# Picture of the routed tile from its GDS
# (klayout -zz -rd gds=FILE -rd image=FILE.png -r picture.py)
import pya

# Routing layers of the asap7 layer map (number/datatype), solid and drawn
# from the bottom up. M1 and M2 are left out, as they cover the rows.
METALS = [
    ("M3", "30/0", 0x9fc5e8),
    ("M4", "40/0", 0x3aa35a),
    ("M5", "50/0", 0xd8543a),
    ("M6", "60/0", 0x8c5fc0),
]

view = pya.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for name, source, colour in METALS:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1600)

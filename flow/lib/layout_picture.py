# Picture of a placed block from the outline that layout_picture.tcl writes
# (klayout -zz -rd dump=FILE -rd image=FILE.png -r layout_picture.py)
import pya

COLOURS = {
    "register_file": 0x3a78d8,
    "multiplier_west": 0xd8543a,
    "multiplier_east": 0xe08a2c,
    "pin_edge": 0x3aa35a,
    "scan_flop": 0x9a9a9a,
    "logic": 0x6a6a6a,
    "macro": 0x8c5fc0,
    "blockage": 0xd04040,
}

layout = pya.Layout()
top = layout.create_cell("block")
layers = {}


def layer(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]


with open(dump) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "dbu":
            layout.dbu = 1.0 / float(fields[1])
            continue
        kind, name = fields[0], fields[1]
        box = pya.Box(*[int(value) for value in fields[2:6]])
        target = {"cell": name, "region": "region", "die": "die", "pin": "pin", "blockage": "blockage"}[kind]
        top.shapes(layer(target)).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0@1"
    props.name = kind
    if kind in ("die", "region"):
        props.frame_color = 0x000000 if kind == "die" else 0x202020
        props.dither_pattern = 1
        props.width = 2
    else:
        colour = COLOURS.get(kind, 0xc0c040 if kind == "pin" else 0x808080)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 5 if kind == "blockage" else 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 900)

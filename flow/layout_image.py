import re
import sys

import klayout.db as db
import klayout.lay as lay

# colour of each unit, by the first part of the instance name
UNITS = [
    ("transpose", r"^(transpose|capture_port)\.", 0x2f6fb5),
    ("queue and decode", r"^(queue\.|decode\.|port_data|port_valid)", 0x58a55c),
    ("window", r"^window\.", 0xd9822b),
    ("crossbar", r"^crossbar\.", 0xd4c12f),
    ("LUT units", r"^gen_lut", 0xa8418a),
    ("egress", r"^egress\.", 0xc23b3b),
    ("taps", r"^(TAP|PHY)_", 0x303030),
    ("other", r"", 0x9a9a9a),
]
OUTLINE = 100
PINS = 101


def main():
    listing, png_path = sys.argv[1:]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    shapes = {index: top.shapes(layout.layer(index + 1, 0)) for index in range(len(UNITS))}
    outline = top.shapes(layout.layer(OUTLINE, 0))
    pins = top.shapes(layout.layer(PINS, 0))

    for line in open(listing):
        kind, name, *corners = line.split()
        box = db.DBox(*map(float, corners))
        if kind == "die":
            frame = db.DPolygon(box.enlarged(0.3, 0.3))
            frame.insert_hole(box)
            outline.insert(frame)
        elif kind == "pin":
            pins.insert(box.enlarged(0.2, 0.4))
        else:
            for index, (_, pattern, _) in enumerate(UNITS):
                if re.search(pattern, name):
                    shapes[index].insert(box)
                    break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.create_layout(False)
    view.set_config("grid-visible", "false")
    view.cellview(0).layout().assign(layout)
    view.cellview(0).cell_name = "placement"
    view.clear_layers()
    layers = [(index + 1, label, colour) for index, (label, _, colour) in enumerate(UNITS)]
    layers += [(OUTLINE, "outline", 0x000000), (PINS, "pins", 0x000000)]
    for number, label, colour in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = label
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 830)


if __name__ == "__main__":
    main()

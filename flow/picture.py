"""Draws a placed layout from the shapes that draw_picture dumps: python3 picture.py SHAPES PNG"""

import sys

import klayout.db as db
import klayout.lay as lay

# kind: (fill, frame, dither pattern, drawn in front of)
STYLES = {
    "die": (0x000000, 0xffffff, 1, 0),
    "region": (0x303030, 0xff8000, 1, 1),
    "macro": (0x606060, 0xc0c0c0, 0, 2),
    "blockage": (0x800000, 0xff4040, 5, 3),
    "tap": (0x404040, 0x404040, 0, 4),
    "logic": (0x8060c0, 0x8060c0, 0, 5),
    "buffer": (0x40c040, 0x40c040, 0, 6),
    "flop": (0x4080ff, 0x4080ff, 0, 7),
    "clock_gate": (0xff2020, 0xff2020, 0, 8),
    "port_buffer": (0xffe000, 0xffe000, 0, 9),
    "pin": (0xffffff, 0xffffff, 0, 10),
}


def main(shapes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {}
    for kind, (_, _, _, order) in STYLES.items():
        layers[kind] = layout.layer(order + 1, 0)

    die = None
    with open(shapes_path) as shapes:
        for line in shapes:
            kind, *coords = line.split()
            x1, y1, x2, y2 = (float(value) for value in coords)
            box = db.DBox(x1, y1, x2, y2)
            if kind == "die":
                die = box
                top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)], 0.1))
                continue
            if kind == "pin":
                box = box.enlarged(0.3, 0.3)
            top.shapes(layers.get(kind, layers["logic"])).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)
    for kind, (fill, frame, dither, order) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{order + 1}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if die is not None:
        view.zoom_box(die.enlarged(2.0, 2.0))
        width = 1600
        height = max(400, int(width * die.height() / die.width()))
    else:
        view.zoom_fit()
        width, height = 1600, 1200
    view.save_image(png_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

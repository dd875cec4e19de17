"""fulmar_rzf layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay

# Fill colour and stipple (0 solid, 1 hollow) of each kind, bottom to top
STYLES = [
    ("die", 0xffffff, 1),
    ("logic", 0xb8b8b8, 0),
    ("buffer", 0xe0b000, 0),
    ("flop", 0x3a9a3a, 0),
    ("tap", 0x606060, 0),
    ("macro", 0x4090d0, 0),
    ("new", 0xd000d0, 0),
    ("supply", 0x2040a0, 1),
    ("keep_out", 0xd02020, 2),
    ("pin", 0xff6000, 0),
]


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fulmar_rzf")
    layers = {kind: layout.layer(number, 0, kind) for number, (kind, _, _) in enumerate(STYLES)}

    print(f"picture: reading {boxes_path}")
    count = 0
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, x0, y0, x1, y1 = line.split()
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            if kind == "pin":
                box = box.enlarged(0.3, 0.3)
            top.shapes(layers[kind]).insert(box)
            count += 1
    print(f"picture: {count} boxes")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for kind, colour, stipple in STYLES:
        props = lay.LayerPropertiesNode()
        props.source = f"{kind}@1"
        props.source_layer_index = layers[kind]
        props.fill_color = colour
        props.frame_color = colour if kind != "die" else 0x000000
        props.dither_pattern = stipple
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2000, 1450)
    print(f"picture: wrote {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

"""Placement picture"""

import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    # kind: (layer, fill colour, frame colour, dither pattern)
    "logic": (2, 0x4A90D9, 0x4A90D9, 0),
    "buffer": (3, 0xF5A623, 0xF5A623, 0),
    "register": (4, 0x2E7D32, 0x2E7D32, 0),
    "tap": (5, 0x9E9E9E, 0x9E9E9E, 0),
    "macro": (6, 0x8E44AD, 0x5B2C6F, 5),
    "pin": (7, 0xD0021B, 0xD0021B, 0),
    "die": (8, 0x000000, 0x000000, 1),
}


def main(shapes_path, image_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLE.items()}

    # Read the shapes
    print(f"image: reading {shapes_path}")
    with open(shapes_path) as shapes:
        for line in shapes:
            kind, *numbers = line.split()
            box = db.DBox(*map(float, numbers))
            if kind == "pin":
                # Draw pins at least a micron across, or they vanish
                box = box.enlarged(max(0.0, 0.5 - box.width() / 2), max(0.0, 0.5 - box.height() / 2))
            if kind == "die":
                top.shapes(layers[kind]).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1], 0.5))
            else:
                top.shapes(layers[kind]).insert(box)

    # Draw the layers in order
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)
    print(f"image: wrote {image_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 400)

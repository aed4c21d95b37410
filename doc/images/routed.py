"""Routed layout picture"""

import sys

import klayout.lay as lay

# Routing layers of the kit's layer map, lowest first: (GDS layer, colour)
LAYERS = [
    (20, 0x4A90D9),
    (30, 0x2E7D32),
    (40, 0xD0021B),
    (50, 0xF5A623),
    (60, 0x8E44AD),
    (70, 0x00A5A8),
]


def main(gds_path, image_path, width):
    # Show the metal layers only
    print(f"image: reading {gds_path}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.load_layout(gds_path, False)
    view.clear_layers()
    for number, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = 0xFF000000 | colour
        properties.frame_color = 0xFF000000 | colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.cellview(index).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)
    print(f"image: wrote {image_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 400)

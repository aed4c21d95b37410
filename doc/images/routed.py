"""Routed layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay


def main(gds_path, properties_path, image_path, width):
    # Show the layout with the kit's layer colours
    print(f"image: reading {gds_path}")
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, False)
    view.load_layer_props(properties_path)
    view.max_hier()
    view.zoom_fit()

    # Keep the die's aspect ratio
    box = view.cellview(index).cell.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)
    print(f"image: wrote {image_path} ({width} x {height})")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) > 4 else 400)

"""Layout stream"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--black-boxes", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are made absolute, because the reader counts a relative
    # path from the DEF's folder and, not finding the file, places a dummy
    # macro of no size: a mirrored group then lands one group width off.
    lefs = [os.path.abspath(path) for path in args.lefs.split()]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stream: missing LEF files: {' '.join(missing)}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Stop on a master that no LEF defines
    # The reader then makes a dummy macro of no size and only warns.
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    with open(args.def_file) as def_file:
        text = def_file.read()
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.MULTILINE))
    undefined = sorted(masters - macros)
    if undefined:
        sys.exit(f"stream: no LEF view for {' '.join(undefined[:20])}")

    # Empty the cells made from LEF views
    # Ghost cells take the content of the first layout that defines them, and
    # later layouts skip cells that are already defined, so no cell is drawn
    # twice when a block's layout brings its own copies of the kit's cells.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        cell.ghost_cell = True

    # Read the cell layouts, blocks first
    for path in args.gds.split():
        print(f"stream: reading {path}")
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, gds_options)

    # Keep only the top cell's tree
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Stop on a cell without layout, black boxes aside
    black_boxes = re.compile(args.black_boxes) if args.black_boxes else None
    empty = []
    for cell in streamed.each_cell():
        if cell.is_empty() or cell.is_ghost_cell():
            if black_boxes and black_boxes.fullmatch(cell.name):
                print(f"stream: {cell.name} is a black box")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    streamed.write(args.out)
    print(f"stream: wrote {args.out} with {streamed.cells()} cells")


if __name__ == "__main__":
    main()

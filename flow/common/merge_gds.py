# GDS merge
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Take the layer map and reader settings from the platform's technology,
    # with the LEF files given here. The technology's own LEF paths count from
    # the DEF's folder, and a LEF that is not found costs the vias silently.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    for path in config.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"merge: no LEF {path}")

    # Use the cells' own layouts in place of their LEF abstracts.
    cell_layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts

    print(f"merge: reading {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # Stop on any cell that is still empty, which means a missing layout.
    called = [layout.cell(index) for index in top.called_cells()]
    empty = [cell.name for cell in called if cell.is_empty()]
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # Write the design's cell and all it calls.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"merge: wrote {arguments.out}, {len(called)} cells under {arguments.top}")


if __name__ == "__main__":
    main()

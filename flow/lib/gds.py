"""Streams a routed DEF to GDS with the cells' own layouts, for the sign-off decks and the hand-off.

usage: gds.py DEF OUT.gds TECH.lyt --lef LEF... --gds GDS... [--allow-empty REGEX]
"""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("lyt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    # LEF AND DEF
    # The technology's layer map, with the LEF files given by absolute path, since the technology
    # file's own paths count from the DEF's folder and a missed LEF only drops its vias with a warning.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design = top.name

    # CELL LAYOUTS
    for gds in args.gds:
        layout.read(gds)

    # MISSING LAYOUTS
    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # WRITE
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(layout.cell(design).cell_index())
    layout.write(args.out, save)
    print(f"gds: {design} written to {args.out} with {len(top.called_cells())} cells")


if __name__ == "__main__":
    main()

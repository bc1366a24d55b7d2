#!/usr/bin/env python3
"""Stream a level's final DEF to GDS, with the cells' own layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--cells", action="append", default=[], help="GDS of cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative paths from the DEF's folder, so every path is
    # made absolute, or a block's LEF and GDS are silently left out.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    # Cells come from their GDS where it has them and stay instances.
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell that kept only its LEF view has no layout of its own.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    # The reader names the vias it builds VIA_*; they carry their own shapes.
    children = [layout.cell(index).name for index in top.each_child_cell()]
    masters = {name for name in children if not name.startswith("VIA_")}
    with_layout = set()
    for path in args.cells:
        stream = db.Layout()
        stream.read(path)
        with_layout.update(cell.name for cell in stream.each_cell())
    # A cell whose GDS was not merged would stay empty here.
    empty = sorted(name for name in masters if name in with_layout and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: the layout of {', '.join(empty)} was not merged")
    missing = sorted(name for name in masters if name not in with_layout)
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if refused:
        sys.exit(f"gds: no layout for {', '.join(refused)}")

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {top.name}, {top.child_instances()} instances of "
          f"{len(masters)} cells and {len(children) - len(masters)} vias, without layout: {', '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()

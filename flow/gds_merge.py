#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--prefix", default="", help="for every cell of the layout's own, such as its vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, since the technology's own count from the DEF's folder
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # each cell's abstract gives way to its library layout
    wanted = {layout.cell(index).name for index in top.called_cells()}
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is not None and cell.name in wanted and cell.name not in found:
                target.clear()
                target.copy_tree(cell)
                found.add(cell.name)
    missing = sorted(name for name in wanted - found if name not in args.black_box and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds merge: no layout for {', '.join(missing[:8])}")

    # A chip library that holds two blocks must not meet a via cell name in both with other contents.
    renamed = 0
    if args.prefix:
        kept = found | set(args.black_box) | {top.name}
        for cell in layout.each_cell():
            if cell.name not in kept:
                cell.name = args.prefix + cell.name
                renamed += 1

    layout.write(args.out)
    print(f"gds merge: {len(found)} cells from the libraries, black boxes {', '.join(args.black_box) or 'none'}, "
          f"{renamed} own cells renamed with the prefix '{args.prefix}'")


if __name__ == "__main__":
    main()

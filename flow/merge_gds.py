import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef

    # routing, vias and pins from the DEF; each cell is emptied and filled
    # again from its own layout, except the vias that the reader made
    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # only the tree below the top is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"no layout for {cell.name}, kept as an empty cell")
            else:
                print(f"error: no layout for {cell.name}")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is not placed")
            errors += 1

    merged.write(args.out)
    print(f"wrote {args.out}: {merged.cells()} cells")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

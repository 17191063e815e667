# =============================================================================
# merge_gds.py    Final DEF and cell layouts into one GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF, so every LEF is
    # given here by its full path instead.
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 0
    config.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no top cell {args.top} in {args.def_file}")

    # Each placed cell must have a drawn layout, unless it is a macro whose
    # layout the kit does not ship.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    missing = [name for name in empty if not (args.allow_empty and re.fullmatch(args.allow_empty, name))]
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))
    if empty:
        print("merge_gds: left empty: " + ", ".join(sorted(empty)))

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(top.each_child_cell()))} cell types")


if __name__ == "__main__":
    main()

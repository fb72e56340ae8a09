"""Streams a routed DEF to GDS, with the cells and macros taken from their own GDS files."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # MACRO LAYOUTS
    macro_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    # DEF WITH ITS LEFS
    # Every cell must come from a GDS file; a cell drawn only from its LEF would stream as an empty
    # outline and fail the design rule and LVS checks later.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 2
    config.produce_pins = True
    config.produce_labels = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} gave no top cell")

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing[:10])}")

    layout.write(args.out)
    print(f"gds_merge: {top.name} with {layout.cells()} cells to {args.out}")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"VIEWS GDS FAIL: {message}")
    sys.exit(1)


def lef_size(path, macro):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}$", text, re.S | re.M)
    if not body:
        fail(f"{path} has no complete macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1), re.M)
    if not size:
        fail(f"{path} gives no size of {macro}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="abstract of the top cell")
    parser.add_argument("--child", action="append", default=[],
                        help="NAME:COUNT:LEF, a cell that the top must place COUNT times, within its abstract")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} could not be read: {error}")
    faults = []
    unit = layout.dbu

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, not [{args.top}]")
    top = layout.cell(args.top)

    # CELLS
    # A cell that the top or a placed block uses directly, and that holds no shape and no instance,
    # stands for a master whose layout was not merged in. The kit's SRAM layouts hold a few empty
    # cells of their own deeper down, which are counted only.
    parents = [top] + [layout.cell(name) for name in (item.split(":")[0] for item in args.child) if layout.has_cell(name)]
    used = {index for parent in parents for index in parent.each_child_cell()}
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        faults.append(f"{len(empty)} placed cells are empty, such as {', '.join(empty[:5])}")
    deeper = sum(1 for cell in layout.each_cell() if cell.is_empty()) - len(empty)
    print(f"{args.gds}: top cell {args.top}, {layout.cells()} cells, {len(used)} used directly, "
          f"{len(empty)} of those empty, {deeper} empty cells inside macros")

    # OUTLINE
    def compare(name, box, width, height):
        found = (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
        wanted = (0.0, 0.0, width, height)
        line = f"{name}: bounding box {found[0]:.3f} {found[1]:.3f} {found[2]:.3f} {found[3]:.3f} um, abstract 0 0 {width} {height}"
        if any(abs(a - b) > args.tolerance for a, b in zip(found, wanted)):
            faults.append(f"{name}: the bounding box differs from the abstract's outline")
            line += "  differs"
        print(line)

    compare(args.top, top.bbox(), *lef_size(args.lef, args.top))

    for item in args.child:
        name, count, lef = item.split(":", 2)
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        print(f"{name}: placed {placed} times in {args.top}")
        if placed != int(count):
            faults.append(f"{name} is placed {placed} times, not {count}")
        compare(name, layout.cell(index).bbox(), *lef_size(lef, name))

    for message in faults:
        print(f"fault: {message}")
    print("VIEWS GDS FAIL" if faults else "VIEWS GDS PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

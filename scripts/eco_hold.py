#!/usr/bin/env python3
"""Writes routing obstructions that fill the free space of some layers around a metal-only ECO.

The ECO stage routes its nets below the layers given here, so that those masks stay as they are.
The detailed router may leave the global route's layers, so the free space of each held layer,
inside a box around the edit, is covered by obstructions that stay the given distance clear of
every shape on that layer (signal and supply wiring, vias, cell and macro shapes), and the
existing wiring is left as it is. The clearance leaves only a narrow ring round each shape: it
keeps the router off the layer in the open, but a new wire could still fit in a ring, beside the
same net's wiring or where the router spaces an obstruction as a narrow shape. So this steers the
router and proves nothing: the stage's wiring comparison and the sign-off's frozen check judge the
layers. The stage removes the obstructions before it saves the layout.

Reads the DEF that the stage writes after the edit has taken the old wires off, and writes one
line per rectangle, "LAYER XL YL XH YH" in database units. Fails if a held layer has no shape
in the box, since a layer name that matches nothing would hold nothing.

With --guides, it also writes the global route's guides again with each --keep net's guides
widened to every GCell that its wiring touches, layer by layer. A net that only gains pins keeps
its wires, and the detailed router keeps only the parts that its guides cover; the global route,
kept below the held layers, would otherwise leave the net's wiring on them uncovered, and the
router would take it off and route it again.
"""

import re

import argparse
import sys

import klayout.db as db


def held_layer(text):
    name, _, clearance = text.partition(":")
    if not name or not clearance:
        raise argparse.ArgumentTypeError(f"{text}: expected LAYER:CLEARANCE_UM")
    return name, float(clearance)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--box", nargs=4, type=int, required=True, metavar=("XL", "YL", "XH", "YH"),
                        help="the held box in database units")
    parser.add_argument("--layer", type=held_layer, action="append", required=True,
                        help="LAYER:CLEARANCE_UM, a held layer and the clearance kept to its shapes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--guides", help="the global route's guides, written by the stage")
    parser.add_argument("--keep", action="append", default=[], help="a net whose wiring the guides cover")
    parser.add_argument("--guides-out", help="the guides with the kept nets' wiring covered")
    args = parser.parse_args()
    if bool(args.guides) != bool(args.guides_out) or (args.keep and not args.guides):
        sys.exit("eco_hold: --guides, --guides-out and --keep go together")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.net_property_name = 1
    options.lefdef_config.produce_net_names = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    dbu_per_um = round(1 / layout.dbu)
    box = db.Box(*args.box)
    if box.empty() or box.width() <= 0 or box.height() <= 0:
        sys.exit(f"eco_hold: empty box {args.box}")

    lines = []
    for name, clearance in args.layer:
        index = layout.find_layer(name)
        if index is None:
            sys.exit(f"eco_hold: no layer {name} in {args.def_file}")
        reach = round(clearance * dbu_per_um)
        # Shapes just outside the box count too, since the clearance reaches into it from them.
        shapes = db.Region(top.begin_shapes_rec_touching(index, box.enlarged(2 * reach, 2 * reach)))
        shapes.merge()
        if shapes.is_empty():
            sys.exit(f"eco_hold: no shape on {name} in the box; nothing would be held")
        taken = shapes.sized(reach)
        free = db.Region(box) - taken
        count = 0
        for polygon in free.each_merged():
            for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                piece_box = piece.bbox()
                if piece.num_points() != 4 or db.Polygon(piece_box).area() != piece.area():
                    sys.exit(f"eco_hold: a free piece on {name} is not a rectangle: {piece}")
                lines.append(f"{name} {piece_box.left} {piece_box.bottom} {piece_box.right} {piece_box.top}")
                count += 1
        print(f"eco_hold: {name}: {shapes.count()} shapes in the box, {count} obstructions, "
              f"{free.area() / dbu_per_um ** 2:.1f} of {box.area() / dbu_per_um ** 2:.1f} um2 held free")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    if args.guides:
        widen_guides(layout, args)


def gcell_grid(def_file):
    with open(def_file) as source:
        text = source.read()
    grid = {}
    for axis in "XY":
        match = re.search(rf"GCELLGRID {axis} (-?\d+) DO \d+ STEP (\d+)", text)
        if not match:
            sys.exit(f"eco_hold: no GCELLGRID {axis} in {def_file}")
        grid[axis] = (int(match.group(1)), int(match.group(2)))
    return grid


def widen_guides(layout, args):
    """Adds a guide for each GCell box that a kept net's wiring touches on a routing layer."""
    grid = gcell_grid(args.def_file)
    keep = set(args.keep)
    routing = [info.name for info in (layout.get_info(index) for index in layout.layer_indexes())
               if re.fullmatch(r"(Metal\d|TopMetal\d)", info.name or "")]
    added = {name: set() for name in keep}
    top = layout.top_cell()
    for layer in routing:
        shapes = top.begin_shapes_rec(layout.find_layer(layer))
        while not shapes.at_end():
            net = shapes.shape().property(1)
            if net in keep:
                box = shapes.shape().bbox().transformed(shapes.trans())
                (x0, sx), (y0, sy) = grid["X"], grid["Y"]
                xl = x0 + (box.left - x0) // sx * sx
                yl = y0 + (box.bottom - y0) // sy * sy
                xh = x0 + -(-(box.right - x0) // sx) * sx
                yh = y0 + -(-(box.top - y0) // sy) * sy
                added[net].add(f"{xl} {yl} {xh} {yh} {layer}")
            shapes.next()
    # The reader names the net of a wire, not of a via, so a net left with vias alone gets no box;
    # its guides, which reach its pins, cover those.
    missing = [name for name, boxes in added.items() if not boxes]
    if missing:
        print(f"eco_hold: no wire, only vias or nothing, for kept nets {missing}")

    with open(args.guides) as source:
        text = source.read()
    found = set()
    out = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        out.append(line)
        name = line.strip().replace("\\", "")
        if name in keep and index + 1 < len(lines) and lines[index + 1].strip() == "(":
            out.append(lines[index + 1])
            out.extend(sorted(added[name]))
            found.add(name)
            index += 2
            continue
        index += 1
    if found != keep:
        sys.exit(f"eco_hold: no guides for kept nets {sorted(keep - found)}")
    with open(args.guides_out, "w") as target:
        target.write("\n".join(out))
    for name in sorted(keep):
        print(f"eco_hold: {name}: {len(added[name])} guide boxes added over its wiring")


if __name__ == "__main__":
    main()

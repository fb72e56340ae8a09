#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def first_values(path, clock):
    """{timing_type: [values]} over every arc related to the clock, and the clock pin's own arcs."""
    figures = {}
    pin = None
    related = None
    kind = None
    table = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()"):
                related, kind = None, None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(\w+)\(", text)
            if match and match.group(1) in TABLES:
                table = match.group(1)
                continue
            if text.startswith("values(") and table and kind:
                number = float(re.search(r"-?[0-9.]+(?:e-?\d+)?", text).group(0))
                if kind.endswith("clock_tree_path") and pin == clock:
                    figures.setdefault(f"{kind} {table}", []).append(number)
                elif related == clock:
                    figures.setdefault(kind, []).append(number)
                table = None
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Clock tree delays and extreme clock arcs of Liberty views, each at the first entry "
        "of its table (sharpest edge, lightest load).")
    parser.add_argument("views", nargs="+", help="Liberty files")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    columns = [
        ("max tree rise", "max_clock_tree_path cell_rise", max),
        ("max tree fall", "max_clock_tree_path cell_fall", max),
        ("min tree rise", "min_clock_tree_path cell_rise", min),
        ("clk-q max", "rising_edge", max),
        ("clk-q min", "rising_edge", min),
        ("setup max", "setup_rising", max),
        ("hold max", "hold_rising", max),
    ]
    failed = False
    print(f"{'view':48s}" + "".join(f"{label:>14s}" for label, _, _ in columns))
    for path in args.views:
        figures = first_values(path, args.clock)
        cells = []
        for label, key, pick in columns:
            if key not in figures:
                print(f"VIEW FAULT: {path} has no {key} arc of {args.clock}", file=sys.stderr)
                failed = True
                cells.append("-")
            else:
                cells.append(f"{pick(figures[key]):.3f}")
        print(f"{path[-48:]:48s}" + "".join(f"{cell:>14s}" for cell in cells))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

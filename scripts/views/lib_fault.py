#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of a timing view with one constraint value moved.")
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, in its group without sdf_cond")
    parser.add_argument("--add-ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()
    pin_at = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
    if pin_at is None:
        sys.exit(f"no pin {args.pin} in {args.source}")
    at = pin_at + 1
    while at < len(lines) and not lines[at].strip().startswith("pin("):
        if lines[at].strip() == f"timing_type : {args.type};" and "sdf_cond" not in lines[at + 1]:
            while not lines[at].lstrip().startswith("values("):
                at += 1
            number = re.search(r"-?[0-9.]+", lines[at])
            moved = f"{float(number.group(0)) + args.add_ps / 1000:.5f}"
            lines[at] = lines[at][:number.start()] + moved + lines[at][number.end():]
            with open(args.out, "w") as target:
                target.writelines(lines)
            print(f"{args.pin} {args.type}: first value {number.group(0)} -> {moved}")
            return 0
        at += 1
    sys.exit(f"no {args.type} arc on {args.pin} in {args.source}")


if __name__ == "__main__":
    sys.exit(main())

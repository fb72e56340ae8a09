#!/usr/bin/env python3
"""Compares the wiring of a level's final DEF with the metal-only ECO's DEF.

Lists the nets whose wiring changed: those of the edit, which the stage routed again, and any
other that the router took up. Fails if a supply net's wiring changed or a net is gone.
"""

import argparse
import re
import sys


def sections(path):
    with open(path) as source:
        text = source.read()
    try:
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        special_start = text.index("\nSPECIALNETS ")
        special_end = text.index("\nEND SPECIALNETS", special_start)
    except ValueError:
        print(f"ECO WIRES FAIL: {path} has no NETS or SPECIALNETS section")
        sys.exit(2)
    nets = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", text[start:end])[1:]:
        nets[chunk.split()[1]] = chunk
    return nets, text[special_start:special_end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--routed", required=True, help="the stage's list of nets routed again")
    parser.add_argument("level")
    args = parser.parse_args()

    before, supply_before = sections(args.before)
    after, supply_after = sections(args.after)
    with open(args.routed) as source:
        routed = set(source.read().split())

    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    others = [name for name in changed if name not in routed]
    print(f"{args.level}: {len(routed)} nets of the edit routed again ({len(new)} new), "
          f"{len(others)} more rerouted by the router {others[:10]}")
    faults = []
    if supply_before != supply_after:
        faults.append("supply nets changed")
    if gone:
        faults.append(f"{len(gone)} nets gone {gone[:5]}")
    if faults:
        print(f"ECO WIRES FAIL {args.level}: " + ", ".join(faults))
        return 1
    print(f"ECO WIRES PASS {args.level}: supply nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes a copy of a DEF with one spare flop's clock pin moved from its tie onto a real clock net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("spare", help="spare flop instance, such as spare_decision_dfrbp_1_0")
    args = parser.parse_args()

    with open(args.source) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = re.split(r"(?m)^(?=\s*- )", text[start:end])

    pin = f"( {args.spare} CLK )"
    held = [index for index, net in enumerate(nets) if pin in net]
    clock = [index for index, net in enumerate(nets)
             if re.search(r"\( (?!spare_)\S+ CLK \)", net) and "L_LO" not in net and "L_HI" not in net]
    if len(held) != 1 or not clock:
        print(f"spare_clock_fault: {args.spare} CLK on {len(held)} nets, {len(clock)} clock nets found")
        return 2
    nets[held[0]] = nets[held[0]].replace(pin, "")
    nets[clock[0]] = re.sub(r"\)", f") {pin}", nets[clock[0]], count=1)
    with open(args.target, "w") as target:
        target.write(text[:start] + "".join(nets) + text[end:])
    print(f"{args.spare} CLK moved onto {nets[clock[0]].split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import statistics
import sys


def read_nets(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net, by name."""
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    in_map = False
    net = None
    in_res = False
    with open(path) as source:
        for line in source:
            if in_res:
                words = line.split()
                if line.startswith("*END"):
                    in_res = False
                elif len(words) == 4:
                    resistance[net] += float(words[3])
                continue
            if line.startswith("*RES"):
                in_res = True
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if words[2] != "PF":
                    raise ValueError(f"{path}: capacitance unit {words[2]} is not PF")
                scale = float(words[1])
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                capacitance[net] = float(total)
                resistance[net] = 0.0
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
    if scale is None:
        raise ValueError(f"{path} has no capacitance unit")
    if not capacitance:
        raise ValueError(f"{path} has no nets")
    return {name: value * scale for name, value in capacitance.items()}, resistance


def main():
    parser = argparse.ArgumentParser(
        description="Net capacitance and resistance of one SPEF against another of the same layout.")
    parser.add_argument("spef")
    parser.add_argument("reference")
    parser.add_argument("--clock", default="clk", help="text in the names of the clock nets")
    args = parser.parse_args()

    try:
        ours, our_resistance = read_nets(args.spef)
        theirs, their_resistance = read_nets(args.reference)
    except (OSError, ValueError) as error:
        print(f"SPEF FAULT: {error}", file=sys.stderr)
        return 1
    common = sorted(set(ours) & set(theirs))
    if len(common) != len(ours) or len(common) != len(theirs):
        print(f"SPEF FAULT: the files name different nets ({len(ours)} and {len(theirs)}, "
              f"{len(common)} in both)", file=sys.stderr)
        return 1

    ratios = sorted(ours[name] / theirs[name] for name in common if theirs[name] > 0.005)
    clocks = [name for name in common if args.clock in name.lower()]
    count = len(ratios)
    print(f"nets {len(common)}")
    print(f"total capacitance {sum(ours.values()):.2f} pF against {sum(theirs.values()):.2f} pF "
          f"({sum(ours.values()) / sum(theirs.values()) - 1:+.1%})")
    print(f"clock nets {len(clocks)}: {sum(ours[n] for n in clocks):.3f} pF against "
          f"{sum(theirs[n] for n in clocks):.3f} pF "
          f"({sum(ours[n] for n in clocks) / sum(theirs[n] for n in clocks) - 1:+.1%})")
    for label, names in (("all nets", common), ("clock nets", clocks)):
        mine = sum(our_resistance[n] for n in names)
        other = sum(their_resistance[n] for n in names)
        print(f"summed resistance, {label}: {mine / 1e6:.3f} Mohm against {other / 1e6:.3f} Mohm "
              f"({mine / other - 1:+.1%})")
    print(f"ratio of nets over 5 fF ({count}): 10% {ratios[count // 10]:.3f}, "
          f"median {statistics.median(ratios):.3f}, 90% {ratios[9 * count // 10]:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

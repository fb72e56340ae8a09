#!/usr/bin/env python3
import argparse
import os
import sys

CORNER_FOLDERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


def end_key(side, endpoint, startpoint, directions):
    """An output by itself, and an endpoint behind the inputs as the worst of their paths."""
    if directions.get(endpoint) == "out":
        return (side, endpoint)
    return (side, endpoint, "from an input")


def read_session(path):
    """Port rows {(port, side): slack or None}, the port directions, and endpoint rows keyed by end_key."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"{path} is missing or empty")
    ports, directions, ends = {}, {}, {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) == 5:
                directions[fields[1]] = fields[2]
                for side, value in zip(("max", "min"), fields[3:]):
                    ports[(fields[1], side)] = None if value == "-" else float(value)
            elif fields[0] == "end" and len(fields) == 5:
                ends[end_key(fields[1], fields[2], fields[3], directions)] = float(fields[4])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports, directions, ends


def read_signoff(path, directions):
    """The sign-off's endpoint rows whose worst path ends at a port or starts at an input port."""
    ends = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: cannot read '{line.rstrip()}'")
            side, port_end, slack, endpoint, startpoint = fields[1], fields[3], fields[4], fields[5], fields[6]
            if port_end == "1" or directions.get(startpoint) == "in":
                ends[end_key(side, endpoint, startpoint, directions)] = float(slack)
    if not ends:
        raise ValueError(f"{path} lists no port path")
    return ends


def compare(reference, handoff, tolerance):
    """(worst difference in ps, its key, faults); every key must be in both with a slack on both or neither."""
    worst, at, faults = 0.0, None, []
    for key in sorted(set(reference) | set(handoff)):
        if key not in reference or key not in handoff:
            faults.append(f"{key[0]} {SIDES[key[1]]} is listed in {'the hand-off' if key in handoff else 'the reference'} session only")
            continue
        a, b = reference[key], handoff[key]
        if (a is None) != (b is None):
            faults.append(f"{key[0]} {SIDES[key[1]]} has a path in {'the reference' if b is None else 'the hand-off'} session only")
            continue
        if a is None:
            continue
        difference = (b - a) * 1000
        if abs(difference) > abs(worst) or at is None:
            worst, at = difference, key
        if abs(difference) > tolerance:
            faults.append(f"{key[0]} {SIDES[key[1]]} differs by {difference:+.1f} ps")
    return worst, at, faults


def main():
    parser = argparse.ArgumentParser(description="Port slacks of the hand-off SDCs against the committed SDCs with the helper.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--reference", required=True, help="folder of LEVEL_MODE_CORNER_reference.tsv")
    parser.add_argument("--handoff", required=True, help="folder of LEVEL_MODE_CORNER_handoff.tsv")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the level")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--signoff-tolerance-ps", type=float, default=50.0)
    parser.add_argument("--require-signoff", action="store_true",
                        help="fail where the sign-off's report of a mode and corner is missing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"{args.level}: port slacks of the hand-off SDCs against the committed SDCs with the helper",
             f"own session: same netlist, SPEF and libraries, tolerance {args.tolerance_ps:g} ps; "
             f"sign-off: its own extraction, tolerance {args.signoff_tolerance_ps:g} ps",
             f"{'mode':8} {'corner':6} {'checks':>6} {'own (ps)':>9} {'sign-off (ps)':>14} {'paths':>6}  worst against own"]
    faults = []
    for mode in args.modes:
        for corner in args.corners:
            name = f"{args.level}_{mode}_{corner}"
            try:
                reference, directions, _ = read_session(os.path.join(args.reference, f"{name}_reference.tsv"))
                handoff, _, handoff_ends = read_session(os.path.join(args.handoff, f"{name}_handoff.tsv"))
            except ValueError as error:
                faults.append(f"{mode} {corner}: {error}")
                lines.append(f"{mode:8} {corner:6} not read")
                continue
            worst, at, found = compare(reference, handoff, args.tolerance_ps)
            faults.extend(f"{mode} {corner}: {text}" for text in found)
            timed = sum(value is not None for value in reference.values())
            where = f"{at[0]} {SIDES[at[1]]}" if at else "-"

            signoff_path = os.path.join(args.signoff, mode, CORNER_FOLDERS[corner], "sta.tsv")
            signoff_text, paths = "not run", "-"
            if args.require_signoff and not os.path.isfile(signoff_path):
                faults.append(f"{mode} {corner}: the sign-off's report {signoff_path} is missing")
            if os.path.isfile(signoff_path):
                try:
                    signoff = read_signoff(signoff_path, directions)
                except ValueError as error:
                    faults.append(f"{mode} {corner}: {error}")
                    signoff = None
                if signoff is not None:
                    shared = set(signoff) & set(handoff_ends)
                    if len(shared) < len(signoff):
                        faults.append(f"{mode} {corner}: {len(signoff) - len(shared)} of the sign-off's port paths "
                                      "have no endpoint in the hand-off session")
                    worst_signoff, at_signoff = 0.0, None
                    for key in sorted(shared):
                        difference = (handoff_ends[key] - signoff[key]) * 1000
                        if abs(difference) > abs(worst_signoff) or at_signoff is None:
                            worst_signoff, at_signoff = difference, key
                        if abs(difference) > args.signoff_tolerance_ps:
                            faults.append(f"{mode} {corner}: {SIDES[key[0]]} at {key[1]} differs from the sign-off "
                                          f"by {difference:+.1f} ps")
                    signoff_text, paths = f"{worst_signoff:+.1f}", str(len(shared))
            lines.append(f"{mode:8} {corner:6} {timed:6} {worst:+9.2f} {signoff_text:>14} {paths:>6}  {where}")
    lines.extend(f"fault: {text}" for text in faults)
    lines.append(f"VIEWS PORTS {args.level} {'FAIL' if faults else 'PASS'}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

"""Holds a level's final layout to the flow's zero targets, as CI must.

Fails on router violations, unrouted nets, unconstrained endpoints, supply pins on no net,
negative setup or hold slack, constraints that match nothing, and spares that are missing, moved,
untied or loaded, unless signoff/pending lists the item as flow_LEVEL:ITEM. A missing or
unreadable report fails.
"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import OUTPUT_PINS, SPARE, read_def, spare_pins

ZERO = ["router_violations", "unrouted_nets", "unconstrained_endpoints", "unconnected_supply_pins"]
SLACK = ["setup_wns_ns", "hold_wns_ns"]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip():
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("level")
    args = parser.parse_args()

    folder = Path(args.build) / args.level
    report = folder / "final_checks.rpt"
    log = folder / "final.log"
    for path in (report, log):
        if not path.exists():
            print(f"FAIL {args.level}: {path} is missing")
            return 1

    figures = {}
    for line in report.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            print(f"FAIL {args.level}: unparsed line in {report}: {line!r}")
            return 1
        figures[parts[0]] = parts[1]

    misses = []
    for name in ZERO + SLACK:
        if name not in figures:
            print(f"FAIL {args.level}: {report} has no {name}")
            return 1
    for name in ZERO:
        if int(figures[name]) != 0:
            misses.append((name, figures[name]))
    for name in SLACK:
        if float(figures[name]) < 0:
            misses.append((name, figures[name]))

    unmatched = [line.strip() for line in log.read_text(errors="replace").splitlines() if UNMATCHED.search(line)]
    if unmatched:
        misses.append(("unmatched_constraints", f"{len(unmatched)}, first: {unmatched[0]}"))

    # SPARES
    # The final stage's count against the placement record, and every spare still tied and open.
    spare_report = folder / "final_spares.rpt"
    if not spare_report.exists():
        print(f"FAIL {args.level}: {spare_report} is missing")
        return 1
    count = dict(line.split() for line in spare_report.read_text().splitlines())
    if count["spares_found"] != count["spares_planned"] or count["spare_cells_missing_or_changed"] != "0" \
            or count["spare_cells_new_or_changed"] != "0":
        misses.append(("spare_count", " ".join(f"{name}={value}" for name, value in count.items())))
    design = read_def(folder / "final.def")
    pins, tied = spare_pins(design)
    spares = [name for name, item in design["components"].items()
              if SPARE.match(name) and not item["master"].startswith("sg13g2_tie")]

    # An ECO's final stage lists the spares that its edit took, and each of them must drive a load.
    used_list = folder / "final_spares_used.txt"
    used = set(used_list.read_text().split()) if used_list.exists() else set()
    idle = [name for name in sorted(used) if name not in spares
            or not any(pin in OUTPUT_PINS and len(design["nets"][net]) > 1 for pin, net in pins[name].items())]
    if idle:
        misses.append(("spares_used", f"{len(idle)} listed as used drive no load: {idle[:3]}"))
    spares = [name for name in spares if name not in used]
    untied = [f"{name}/{pin}" for name in spares for pin, net in pins[name].items()
              if pin not in OUTPUT_PINS and net not in tied]
    loaded = [name for name in spares for pin, net in pins[name].items()
              if pin in OUTPUT_PINS and len(design["nets"][net]) > 1]
    if not spares or untied or loaded:
        misses.append(("spare_ties", f"{len(spares)} spares, untied {untied[:3]}, loaded {loaded[:3]}"))

    listed = pending_keys(Path(args.pending))
    status = 0
    for name, value in misses:
        key = f"flow_{args.level}:{name}"
        if key in listed:
            print(f"LISTED MISS {key} {value}")
        else:
            print(f"FAIL {key} {value}")
            status = 1
    for name in ZERO + SLACK:
        print(f"{args.level} {name} {figures[name]}")
    print(f"{args.level} spares {count['spares_found']} of {count['spares_planned']}, {len(used)} used by an ECO, "
          f"{len(untied)} inputs of the others untied, {len(loaded)} of them driving a load")
    if not misses:
        print(f"FLOW PASS {args.level}")
    return status


if __name__ == "__main__":
    sys.exit(main())

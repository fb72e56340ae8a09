"""Cell area of the top's band at each layout stage, by kind and by unit."""

import argparse
import collections
import re
import sys

STAGES = ["floorplan", "place", "clock", "route", "eco", "final"]
STAGE_LABELS = {
    "floorplan": "floorplan (synthesis, scan flops counted)",
    "place": "placement",
    "clock": "clock tree and hold repair",
    "route": "routing, hold repair and antenna repair",
    "eco": "timing ECO",
    "final": "final",
}

# Kinds of cell that the flow adds, by the name that it gives them. The first match wins.
ADDED_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone|gate_clone|remap)\d*")),
    ("design repair", re.compile(r"^(fanout|load_slew|wire|max_length|max_cap)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan buffers", re.compile(r"^scan_(in|out)_")),
    ("antenna diodes", re.compile(r"^(ANTENNA_|edge_diode_)")),
    ("spares and their ties", re.compile(r"^spare_")),
]
SEQUENTIAL = re.compile(r"dfrbp|dlhq|dlhr|dllr|slgcp|lgcp|sdfrbp")
TIES = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"BAND AREA FAULT: {message}")
    sys.exit(1)


def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sizes[site] = float(words[1]) * float(words[3])
                site = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not sizes:
        fail("no cell sizes read from the LEFs")
    return sizes, outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sizes):
    text = open(path).read()
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[unescape(words[1])] = words[2]
    rows = 0.0
    for match in re.finditer(r"\nROW \S+ (\S+) \S+ \S+ \S+ DO (\d+) BY (\d+)", text):
        site = match.group(1)
        if site not in sizes:
            fail(f"{path}: no size for site {site}")
        rows += int(match.group(2)) * int(match.group(3)) * sizes[site]
    if rows == 0:
        fail(f"{path} has no rows")
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path} has no NETS section")
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if pins:
            nets.append(pins)
    return components, rows, nets


def added_kind(name, master):
    for kind, pattern in ADDED_KINDS:
        if pattern.match(name):
            return kind
    if TIES.match(master):
        return "ties"
    return None


def unit_of(name):
    first = name.split(".", 1)[0].split("/", 1)[0]
    if first.startswith("clockgate$"):
        return "synthesis clock gates"
    return re.sub(r"\[.*$", "", first)


def nearest_units(components, nets, outputs):
    """Each cell takes the unit of the nearest register or macro that it drives."""
    drivers, sinks = {}, collections.defaultdict(list)
    for pins in nets:
        source = [inst for inst, pin in pins if inst != "PIN" and pin in outputs.get(components.get(inst), ())]
        loads = [inst for inst, pin in pins if inst != "PIN" and pin not in outputs.get(components.get(inst), ())]
        for driver in source:
            sinks[driver].extend(loads)
            for load in loads:
                drivers.setdefault(load, []).append(driver)
    label = {}
    frontier = []
    for name, master in components.items():
        if SEQUENTIAL.search(master) or master.startswith(("RM_", "me_engine")):
            label[name] = unit_of(name)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for driver in drivers.get(name, ()):
                if driver not in label:
                    label[driver] = label[name]
                    following.append(driver)
        frontier = following
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stages", nargs="+", default=STAGES, choices=STAGES)
    args = parser.parse_args()
    stages = args.stages

    sizes, outputs = read_lef(args.lef)
    table = collections.OrderedDict()
    first_stage = {}
    final_units = None
    for stage in stages:
        path = f"{args.build}/{stage}.def"
        try:
            components, rows, nets = read_def(path, sizes)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        units = nearest_units(components, nets, outputs)
        counts = collections.Counter()
        areas = collections.Counter()
        for name, master in components.items():
            if FILL.match(master) or master.startswith(("RM_", "me_engine")):
                continue
            if master not in sizes:
                fail(f"{stage}: no size for {master}")
            first_stage.setdefault(name, stage)
            kind = added_kind(name, master)
            if kind is None:
                unit = units.get(name, "ports")
                kind = f"{unit} registers" if SEQUENTIAL.search(master) else f"{unit} logic"
            counts[kind] += 1
            areas[kind] += sizes[master]
        table[stage] = (counts, areas, rows)
        final_units = (components, units)

    kinds = sorted({kind for counts, _, _ in table.values() for kind in counts},
                   key=lambda kind: (kind.split()[-1] not in ("registers", "logic"), kind))
    with open(args.out, "w") as out:
        out.write("area um2 (cells) " + " ".join(f"{stage:>16}" for stage in stages) + "\n")
        for kind in kinds:
            cells = [f"{table[stage][1][kind]:9.0f} ({table[stage][0][kind]:5d})" for stage in stages]
            out.write(f"{kind:32} " + " ".join(f"{cell:>16}" for cell in cells) + "\n")
        totals = [f"{sum(table[stage][1].values()):9.0f} ({sum(table[stage][0].values()):5d})" for stage in stages]
        out.write(f"{'all but fill':32} " + " ".join(f"{cell:>16}" for cell in totals) + "\n")
        use = [f"{100 * sum(table[stage][1].values()) / table[stage][2]:15.1f}%" for stage in stages]
        out.write(f"{'row use':32} " + " ".join(f"{cell:>16}" for cell in use) + "\n")
        rows = [f"{table[stage][2]:16.0f}" for stage in stages]
        out.write(f"{'free row area':32} " + " ".join(rows) + "\n")

        # Where the flow's own cells went: stage added and the unit of the nearest register driven.
        components, units = final_units
        out.write(f"\nadded cells at {stages[-1]} by the stage that added them and the unit they drive\n")
        added = collections.Counter()
        added_area = collections.Counter()
        for name, master in components.items():
            kind = added_kind(name, master)
            if kind is None or FILL.match(master):
                continue
            key = (kind, first_stage[name], units.get(name, "ports"))
            added[key] += 1
            added_area[key] += sizes.get(master, 0.0)
        for key in sorted(added):
            out.write(f"{key[0]:24} {key[1]:10} {key[2]:20} {added[key]:6d} {added_area[key]:10.0f}\n")
    print(open(args.out).read())
    print(f"BAND AREA PASS: {len(stages)} stages read")


if __name__ == "__main__":
    main()

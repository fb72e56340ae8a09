#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from saif_pins import read_netlist, read_saif, unescape  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
OUTPUT_PINS = ("X", "Y", "GCLK", "Q", "Q_N")
ENGINE = "me_engine"


def drivers_of(module):
    """{net: (cell, instance, pins)} for every cell output in a module."""
    drivers = {}
    for cell, instance, pins in module["cells"]:
        for pin in OUTPUT_PINS:
            if pin in pins and len(pins[pin]) == 1:
                drivers[unescape(pins[pin][0])] = (cell, instance, pins)
    return drivers


def trace(net, drivers):
    """Follows a clock net back through buffers and inverters. Returns ('gate', instance) for a
    clock gate's output, or ('clock', net) for the net where the clock enters the module or leaves
    its mux."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return "clock", net
        cell, instance, pins = driver
        if cell == GATE_CELL:
            return "gate", instance
        if not PASS_CELLS.match(cell) or "A" not in pins:
            return "clock", f"{net}({cell})"
        net = unescape(pins["A"][0])
    raise SystemExit(f"clock_gates: the clock net {net} runs in a loop")


def module_gates(module):
    """Every clock gate of a module with its output, its parent and the clock at its root."""
    drivers = drivers_of(module)
    gates = {}
    for cell, instance, pins in module["cells"]:
        if cell != GATE_CELL:
            continue
        if "GCLK" not in pins or "CLK" not in pins:
            raise SystemExit(f"clock_gates: {instance} has no GCLK or CLK connection")
        kind, source = trace(unescape(pins["CLK"][0]), drivers)
        gates[instance] = {"out": unescape(pins["GCLK"][0]), "parent": source if kind == "gate" else None,
                           "clock": source if kind == "clock" else None}
    for instance, gate in gates.items():
        root = instance
        while gates[root]["parent"] is not None:
            root = gates[root]["parent"]
        gate["root"] = root
        gate["clock"] = gates[root]["clock"]
    return gates


def toggles(scopes, scope, net):
    nets = scopes.get(scope)
    if nets is None:
        raise SystemExit(f"clock_gates: the activity has no scope {scope}")
    record = nets.get(net)
    if record is None:
        raise SystemExit(f"clock_gates: the activity has no net {net} in {scope}")
    found = re.search(r"\(TC (\d+)\)", record)
    if not found:
        raise SystemExit(f"clock_gates: cannot read the toggle count of {net} in {scope}")
    return int(found.group(1))


def unit(instance):
    """The RTL unit a gate belongs to, from its instance name."""
    if instance.startswith("clockgate$"):
        return "inferred"
    return instance.rsplit(".u_cell", 1)[0] if instance.endswith(".u_cell") else instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=SAIF",
                        help="a run's name and the simulator's activity file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--stopped", type=float, default=0.01,
                        help="a gate is stopped below this share of its clock's toggles")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    for name in (args.top, ENGINE):
        if name not in modules:
            raise SystemExit(f"clock_gates: no module {name} in the netlists")
    engines = [instance for cell, instance, _ in modules[args.top]["cells"] if cell == ENGINE]
    if not engines:
        raise SystemExit(f"clock_gates: {args.top} holds no {ENGINE}")

    levels = [("top", args.top, [args.scope])] + [
        ("engine", ENGINE, [f"{args.scope}/{engine}" for engine in sorted(engines)])]
    runs = []
    for item in args.run:
        name, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"clock_gates: --run {item} is not NAME=SAIF")
        runs.append((name, read_saif(path)[1]))

    # SHARE OF THE CLOCK
    # A gate's output toggles over the toggles of the clock at its root, per run. The engine copies
    # are given by their worst, so a gate counts as stopped only where it is stopped in all four.
    # Roots are the gates instanced in the level's own module. Every other gate, inferred or
    # instanced in a unit, is a leaf, grouped under the root that clocks it or under the ungated
    # clock that it sits on.
    names = [name for name, _ in runs]
    rows = []
    for level, module_name, scopes in levels:
        gates = module_gates(modules[module_name])
        if not gates:
            raise SystemExit(f"clock_gates: {module_name} has no clock gate")
        for instance, gate in gates.items():
            shares = {}
            clock_net = gate["clock"].split("(")[0]
            for name, activity in runs:
                shares[name] = max(toggles(activity, scope, gate["out"])
                                   / max(1, toggles(activity, scope, clock_net)) for scope in scopes)
            is_root = gate["parent"] is None and re.fullmatch(r"[^.]+\.u_cell", instance) is not None
            rows.append({"level": level, "instance": instance, "clock": gate["clock"], "is_root": is_root,
                         "group": instance if is_root else (gate["root"] if gate["root"] != instance
                                                            else f"ungated {gate['clock']}"),
                         "shares": shares})
    for row in rows:
        if not row["is_root"] and not row["group"].startswith("ungated"):
            parent = [item for item in rows if item["level"] == row["level"] and item["instance"] == row["group"]]
            if not parent or not parent[0]["is_root"]:
                row["group"] = f"under {row['group']}"

    # REPORT
    lines = [f"# clock gates of {args.top} and {ENGINE}: output toggles in % of the clock at the root, "
             f"the engines' worst copy; stopped below {100 * args.stopped:g}%",
             "# root LEVEL NAME CLOCK then the share in each run",
             "# leaves LEVEL GROUP COUNT then the leaves stopped in each run",
             "runs " + " ".join(names)]
    for level in ("top", "engine"):
        groups = sorted({row["group"] for row in rows if row["level"] == level},
                        key=lambda group: (group.startswith("ungated") or group.startswith("under"), group))
        for group in groups:
            root = [row for row in rows if row["level"] == level and row["is_root"] and row["instance"] == group]
            if root:
                lines.append(f"root {level} {group} {root[0]['clock']} "
                             + " ".join(f"{100 * root[0]['shares'][name]:.3f}" for name in names))
            leaves = [row for row in rows if row["level"] == level and not row["is_root"] and row["group"] == group]
            if leaves or not root:
                lines.append(f"leaves {level} {group.replace(' ', '_')} {len(leaves)} "
                             + " ".join(str(sum(1 for leaf in leaves if leaf["shares"][name] < args.stopped))
                                        for name in names))
    for row in sorted(rows, key=lambda row: (row["level"], row["group"], row["instance"])):
        lines.append(f"gate {row['level']} {row['instance']} {row['group'].replace(' ', '_')} "
                     + " ".join(f"{100 * row['shares'][name]:.3f}" for name in names))

    # A leaf that toggles under a stopped root means that the tracing went wrong.
    odd = []
    for row in rows:
        root = [item for item in rows if item["level"] == row["level"] and item["is_root"]
                and item["instance"] == row["group"]]
        for name in names:
            if root and not row["is_root"] and root[0]["shares"][name] < args.stopped <= row["shares"][name]:
                odd.append(f"fault {name} {row['level']} {row['instance']} toggles under the stopped {row['group']}")
    lines += odd
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print("\n".join(line for line in lines if not line.startswith("gate ")))
    if odd:
        raise SystemExit(1)


if __name__ == "__main__":
    main()

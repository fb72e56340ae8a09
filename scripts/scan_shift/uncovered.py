#!/usr/bin/env python3
# Groups the registers that a scan capture run left uncovered by block and cause.
import argparse
import collections
import os
import re
import sys

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    print(f"UNCOVERED FAIL: {message}")
    sys.exit(2)


def block(name):
    parts = name.split("/")
    inner = parts[-1]
    group = inner.split(".")[0] if "." in inner else re.sub(r"(\[\d+\])+\$.*$", "", inner)
    return ("u_engine*/" if len(parts) > 1 else "") + group


# A register whose D cone holds exactly the register that drives its SCD, and nothing else, takes
# the same value in capture as in shift, so no pattern can tell a stuck scan enable there.
def follows_chain(drivers, instance):
    d_sources = netlist.cone_sources(drivers, instance.pins["D"][0])
    scd_sources = netlist.cone_sources(drivers, instance.pins["SCD"][0])
    return bool(scd_sources) and d_sources == scd_sources and all(kind == "register" for kind, _ in d_sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["me_engine", "cepheus_me"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    args = parser.parse_args()
    work = os.path.join(args.build, "scan_capture", args.level)
    engine_netlist = os.path.join(args.build, "me_engine", "final.v")
    level_netlist = os.path.join(args.build, args.level, "final.v")

    rows = []
    for file_name in ("not_seen.txt", "closed_gates.txt"):
        path = os.path.join(work, file_name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        if any(len(line) != (2 if file_name == "not_seen.txt" else 4) for line in lines):
            fail(f"{path} has a line that is not understood")
        rows.append(lines)
    not_seen, gates = rows

    modules = {}
    for path in {engine_netlist, level_netlist}:
        if not os.path.isfile(path):
            fail(f"netlist {path} is missing")
        modules.update(netlist.read_modules(path))
    drivers = {name: netlist.Drivers(modules[name]) for name in {"me_engine", args.level}}
    instances = {name: {instance.name: instance for instance in modules[name].instances} for name in drivers}

    counts = collections.Counter()
    for name, reason in not_seen:
        if reason == "D equal to SCD":
            module = "me_engine" if "/" in name or args.level == "me_engine" else args.level
            instance = instances[module][name.split("/")[-1]]
            if follows_chain(drivers[module], instance):
                reason = "D from the register before it on the chain"
        counts[(block(name), reason)] += 1
    print(f"{args.level}: {len(not_seen)} registers at which a stuck scan enable would not show")
    for (group, reason), count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {group:28s} {reason}")

    closed = collections.Counter()
    behind = collections.Counter()
    for gate, registers, _, _ in gates:
        group = block(gate) if "clockgate" not in gate else "u_engine*/clock gates"
        closed[group] += 1
        behind[group] += int(registers)
    print(f"{args.level}: gates never enabled, nearest the root")
    for group, count in behind.most_common():
        print(f"  {closed[group]:4d} gates  {count:6d} registers  {group}")


if __name__ == "__main__":
    main()

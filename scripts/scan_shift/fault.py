#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def statement_span(text, instance):
    match = re.search(rf"^\s*{re.escape(instance.master)}\s+{re.escape(verilog_name(instance.name))}\s*\(", text, re.M)
    if match is None:
        sys.exit(f"fault: instance {instance.name} not found in the text")
    return match.start(), text.index(";", match.end()) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="me_engine")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop in shift order, from 0")
    parser.add_argument("--kind", choices=["reconnect-scd", "tie-sce", "tie-sce-high"], required=True)
    args = parser.parse_args()

    module = netlist.read_modules(args.netlist)[args.module]
    order, _ = netlist.trace_chain(netlist.Graph(module), f"scan_in[{args.chain}]", f"scan_out[{args.chain}]")
    instances = {instance.name: instance for instance in module.instances}
    victim = instances[order[args.position]]
    with open(args.netlist) as handle:
        text = handle.read()
    start, end = statement_span(text, victim)
    statement = text[start:end]

    # The flop takes its scan data from two places up the chain, so the one between drops out.
    if args.kind == "reconnect-scd":
        source = instances[order[args.position - 2]].pins["Q"][0]
        changed = re.sub(r"\.SCD\([^;]*?\)(?=,|\))", lambda _: f".SCD({verilog_name(source)})", statement, count=1)
        note = f"SCD of {victim.name} now from {source}"
    else:
        level = "1'b1" if args.kind == "tie-sce-high" else "1'b0"
        changed = re.sub(r"\.SCE\([^;]*?\)(?=,|\))", f".SCE({level})", statement, count=1)
        note = f"SCE of {victim.name} tied {'high' if args.kind == 'tie-sce-high' else 'low'}"
    if changed == statement:
        sys.exit(f"fault: no pin changed on {victim.name}")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"fault: chain {args.chain}, position {args.position}: {note}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|\S")
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        name = statements[0].split("(")[0].strip()
        widths = {}
        cells = []
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                found = RANGE.search(statement)
                for net in re.sub(r"\[\d+:\d+\]", " ", " ".join(words[1:])).replace(",", " ").split():
                    widths[net] = (int(found.group(1)), int(found.group(2))) if found else None
                continue
            cells.append(parse_instance(statement))
        modules[name] = {"widths": widths, "cells": cells}


def parse_instance(statement):
    tokens = TOKEN.findall(statement)
    cell, instance = tokens[0], unescape(tokens[1])
    pins = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "." and index + 1 < len(tokens):
            pin = tokens[index + 1]
            depth = 0
            nets = []
            index += 2
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                elif token not in ("{", "}", ","):
                    nets.append(token)
                index += 1
            pins[pin] = nets
        index += 1
    return cell, instance, pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def pin_bits(pin, nets, widths):
    """(pin bit, net) pairs, most significant bit first as in a concatenation."""
    expanded = []
    for net in nets:
        if "'" in net:
            expanded.append(None)
            continue
        net = unescape(net)
        span = widths.get(net)
        if span:
            high, low = span
            step = -1 if high >= low else 1
            expanded.extend(f"{net}[{bit}]" for bit in range(high, low + step, step))
        else:
            expanded.append(net)
    if len(expanded) == 1:
        return [(pin, expanded[0])]
    return [(f"{pin}[{len(expanded) - 1 - offset}]", net) for offset, net in enumerate(expanded)]


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path):
    """Header lines, duration, and {scope path: {net: record}} from a SAIF file."""
    header = []
    scopes = {}
    path_now = []
    in_net = False
    duration = None
    for line in open(path):
        text = line.strip()
        if text.startswith("(INSTANCE"):
            path_now.append(unescape_saif(text.split(None, 1)[1]))
            in_net = False
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
        elif in_net:
            found = re.match(r"\((\S+)\s+(\(T0.*\))\)$", text)
            if not found:
                sys.exit(f"saif_pins: cannot read the line {text!r}")
            scopes.setdefault("/".join(path_now), {})[unescape_saif(found.group(1))] = found.group(2)
        elif not path_now:
            header.append(text)
            if text.startswith("(DURATION"):
                duration = text
    if duration is None:
        sys.exit("saif_pins: the file has no DURATION")
    return header, scopes


def unescape_saif(name):
    return re.sub(r"\\(.)", r"\1", name)


# The simulator writes the nets of each module, while the power report looks up cell pins, so every
# pin takes the record of the net that it is on.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="scope of the top in the file, with / between levels")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"saif_pins: no module {args.top} in the netlists")
    header, scopes = read_saif(args.saif)

    counts = {"pins": 0, "annotated": 0, "scopes": 0}
    body = []

    def write_scope(module_name, saif_path):
        module = modules[module_name]
        nets = scopes.get(saif_path)
        if nets is None:
            sys.exit(f"saif_pins: the file has no scope {saif_path}")
        counts["scopes"] += 1
        for cell, instance, pins in module["cells"]:
            if cell in modules:
                body.append(f"(INSTANCE {escape(instance)}")
                write_scope(cell, f"{saif_path}/{instance}")
                body.append(")")
                continue
            records = []
            for pin, connection in pins.items():
                for bit, net in pin_bits(pin, connection, module["widths"]):
                    if net is None:
                        continue
                    counts["pins"] += 1
                    record = nets.get(net)
                    if record is None:
                        continue
                    counts["annotated"] += 1
                    records.append(f"({escape(bit)} {record})")
            if records:
                body.append(f"(INSTANCE {escape(instance)}")
                body.append("(NET")
                body.extend(records)
                body.append(")")
                body.append(")")
        body.append("(NET")
        body.extend(f"({escape(net)} {record})" for net, record in sorted(nets.items()))
        body.append(")")

    scope_parts = args.scope.split("/")
    write_scope(args.top, args.scope)
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        for part in scope_parts:
            out.write(f"(INSTANCE {escape(part)}\n")
        out.write("\n".join(body) + "\n")
        out.write(")\n" * (len(scope_parts) + 1))
    print(f"saif_pins: {counts['annotated']} of {counts['pins']} connected cell pins annotated "
          f"in {counts['scopes']} scopes")
    if counts["annotated"] == 0:
        sys.exit("saif_pins: no cell pin was annotated")


if __name__ == "__main__":
    main()

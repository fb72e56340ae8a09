#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?[0-9.]+(?:[eE][-+]?\d+)?|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []


def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    """The library group, with its attributes, complex attributes and groups."""
    words = tokens(path)
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            at += 1
            continue
        if word == ";":
            at += 1
            continue
        if at + 1 < len(words) and words[at + 1] == ":":
            end = words.index(";", at)
            stack[-1].attributes[word] = " ".join(words[at + 2:end]).strip('"')
            at = end + 1
            continue
        if at + 1 < len(words) and words[at + 1] == "(":
            end = words.index(")", at)
            args = [item.strip('"') for item in words[at + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].complex.setdefault(word, []).append(args)
                at = end + 1
            continue
        raise ValueError(f"cannot read {path} near token {at}: {' '.join(words[at:at + 8])}")
    if len(stack) != 1:
        raise ValueError(f"{path} ends inside a group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(args):
    values = []
    for item in args:
        values.extend(float(value) for value in item.split(",") if value.strip())
    return values


def contents(library):
    """({(pin, attribute): value}, {arc key: {table: [numbers]}}) of the library's one cell."""
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            templates[group.args[0]] = [numbers(group.complex.get(f"index_{i}", [[]])[0]) for i in (1, 2, 3)]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"the library holds {len(cells)} cells")
    attributes = {}
    arcs = {}

    def pins(group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind == "bus":
                yield from pins(child)

    for pin in pins(cells[0]):
        name = pin.args[0]
        for key, value in pin.attributes.items():
            try:
                attributes[(name, key)] = float(value)
            except ValueError:
                attributes[(name, key)] = value
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            key = (name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""),
                   timing.attributes.get("when", ""))
            if key in arcs:
                raise ValueError(f"two arcs share the key {key}")
            tables = {}
            for table in timing.groups:
                indexes = list(templates.get(table.args[0] if table.args else "", [[], [], []]))
                for i in (1, 2, 3):
                    if f"index_{i}" in table.complex:
                        indexes[i - 1] = numbers(table.complex[f"index_{i}"][0])
                tables[table.kind] = (indexes, numbers(table.complex.get("values", [[]])[0]))
            arcs[key] = tables
    return attributes, arcs


def interpolate(axis, point):
    """Neighbouring index positions of a point on an axis and the weight of the upper one."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((i for i in range(1, len(axis)) if point <= axis[i]), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def table_at(indexes, values, first, second):
    """A table's value at a point, linear between its index points along each axis."""
    rows, columns = indexes[0] or [0.0], indexes[1] or [0.0]
    if len(values) != len(rows) * len(columns):
        raise ValueError(f"a table of {len(values)} values on a {len(rows)} by {len(columns)} index")
    row_low, row_high, row_weight = interpolate(rows, first)
    column_low, column_high, column_weight = interpolate(columns, second)

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def table_change(base, other):
    """Largest difference in ps between two tables, taken at every index point of either where their
    index points differ. Tables of other dimensions or ranges cannot be compared."""
    (base_indexes, base_values), (other_indexes, other_values) = base, other
    if base_indexes == other_indexes:
        if len(base_values) != len(other_values):
            return float("inf")
        return max([0.0] + [abs(a - b) * 1000 for a, b in zip(base_values, other_values)])
    axes = []
    for base_axis, other_axis in zip(base_indexes[:2], other_indexes[:2]):
        if bool(base_axis) != bool(other_axis) or (base_axis and (base_axis[0] != other_axis[0] or base_axis[-1] != other_axis[-1])):
            return float("inf")
        axes.append(sorted(set(base_axis) | set(other_axis)) or [0.0])
    if base_indexes[2] or other_indexes[2]:
        return float("inf")
    return max(abs(table_at(base_indexes, base_values, first, second) - table_at(other_indexes, other_values, first, second)) * 1000
               for first in axes[0] for second in axes[1])


def label(key):
    pin, related, kind, sense, condition, when = key
    text = f"{related} -> {pin} {kind}"
    if condition:
        text += " (early)"
    return text


def compare(base_path, other_path, name, tolerance, listed, exempt=()):
    """Lines on the other view's arcs against the base view's, and whether the two agree."""
    base_attributes, base_arcs = contents(parse(base_path))
    other_attributes, other_arcs = contents(parse(other_path))
    added = sorted(set(other_arcs) - set(base_arcs))
    removed = sorted(set(base_arcs) - set(other_arcs))

    worst = (0.0, None)
    changed = []
    noted = []
    for key in sorted(set(base_arcs) & set(other_arcs)):
        base, other = base_arcs[key], other_arcs[key]
        if set(base) != set(other):
            changed.append((float("inf"), key, "tables " + ",".join(sorted(set(base) ^ set(other)))))
            continue
        largest = max([0.0] + [table_change(base[table], other[table]) for table in base])
        if largest > worst[0] and key[2] not in exempt:
            worst = (largest, key)
        if largest > tolerance and key[2] in exempt:
            noted.append(f"  exempt {label(key)}: {largest:.2f} ps")
        elif largest > tolerance:
            changed.append((largest, key, f"{largest:.2f} ps"))

    attribute_changes = []
    for key in sorted(set(base_attributes) | set(other_attributes)):
        a, b = base_attributes.get(key), other_attributes.get(key)
        if isinstance(a, float) and isinstance(b, float):
            if abs(a - b) * 1000 > tolerance:
                attribute_changes.append(f"{key[0]} {key[1]} {a:g} -> {b:g}")
        elif a != b:
            attribute_changes.append(f"{key[0]} {key[1]} {a} -> {b}")

    lines = [f"{name}: {len(other_arcs)} arcs against {len(base_arcs)}, {len(added)} added, {len(removed)} removed, "
             f"{len(changed)} changed beyond {tolerance:g} ps, largest change "
             + (f"{worst[0]:.3f} ps ({label(worst[1])})" if worst[1] else "0")]
    for title, items in (("added", added), ("removed", removed)):
        lines.extend(f"  {title} {label(key)}" for key in items[:listed])
        if len(items) > listed:
            lines.append(f"  {title} ... {len(items) - listed} more")
    lines.extend(f"  changed {label(key)}: {text}" for _, key, text in sorted(changed, reverse=True)[:listed])
    lines.extend(f"  pin attribute {text}" for text in attribute_changes[:listed])
    lines.extend(noted)
    return lines, not added and not removed and not changed and not attribute_changes


def main():
    parser = argparse.ArgumentParser(description="Each mode's timing view against the func view, arc by arc.")
    parser.add_argument("--views", required=True, help="folder of LEVEL_MODE_CORNER.lib")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--require-same", nargs="*", default=[], help="modes whose views must agree with func")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--list", type=int, default=6, help="added, removed and changed arcs listed")
    parser.add_argument("--exempt", nargs="*", default=[],
                        help="timing types reported but not held to the tolerance, such as minimum_period")
    parser.add_argument("--against", help="another release's views: each mode is compared with its own view there, "
                                           "and every one must agree")
    args = parser.parse_args()

    faults = []
    for corner in args.corners:
        base = os.path.join(args.views, f"{args.level}_func_{corner}.lib")
        for mode in args.modes:
            other = os.path.join(args.views, f"{args.level}_{mode}_{corner}.lib")
            name = f"{mode} against func at {corner}"
            if args.against:
                base = os.path.join(args.against, f"{args.level}_{mode}_{corner}.lib")
                name = f"{mode} at {corner} against {args.against}"
            try:
                lines, same = compare(base, other, name, args.tolerance_ps, args.list, args.exempt)
            except (OSError, ValueError) as error:
                print(f"{name}: cannot compare: {error}")
                faults.append(f"{name} not compared")
                continue
            print("\n".join(lines))
            verdict = "same" if same else "different"
            if mode in args.require_same or args.against:
                print(f"{name}: {verdict}, must be the same")
                if not same:
                    faults.append(f"{name} differs")
            else:
                print(f"{name}: {verdict}, not required to be the same")
    for text in faults:
        print(f"fault: {text}")
    print(f"VIEWS ARCS {args.level} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

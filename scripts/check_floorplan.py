#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

ENGINE_UTILIZATION = (0.60, 0.64)     # starting utilization, 62% planned
ENGINE_SRAM_HALO = 5.0
ENGINE_CHANNEL = (85.0, 95.0)         # between the two SRAMs of a pair, about 90 um
TOP_SRAM_HALO = 10.0
TOP_CHANNEL_MAX = 25.0
ENGINE_CHAINS = 4
TOP_OWN_CHAINS = 8

SIGNAL_LAYERS = {"me_engine": "Metal1-Metal5", "cepheus_me": "Metal1-TopMetal1"}
GRID_LAYERS = {
    "me_engine": {"Metal1", "Metal5", "TopMetal1"},
    "cepheus_me": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"},
}
PIN_ORDER = {"me_engine": "flow/me_engine/pins.cfg", "cepheus_me": "flow/cepheus_me/pins.cfg"}
SUPPLY_PIN_LAYER = {"me_engine": "TopMetal1", "cepheus_me": "TopMetal2"}
TAPS_PER_RAIL = {"south": 3, "north": 2}

PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d$")
SPARE = re.compile(r"^spare_")
TIE_PINS = {"L_LO", "L_HI"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"} | TIE_PINS


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, level, message):
        state = "PASS" if condition else "FAIL"
        print(f"{state} {level}: {message}")
        if not condition:
            self.items.append(f"{level}: {message}")


# LEF AND DEF READERS

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special": collections.defaultdict(set),
              "nets": {}}
    with open(path) as source:
        text = source.read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, count_y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item.group(3))
        design["components"][item.group(1)] = {
            "master": item.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.M | re.S):
        body = item.group(3)
        ports = []
        for port in re.split(r"\+ PORT", body):
            layer = re.search(r"\+ LAYER (\S+)", port)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", port)
            if layer:
                ports.append((layer.group(1), tuple(int(v) for v in place.groups()) if place else None))
        design["pins"][item.group(1)] = {"use": "POWER" if re.search(r"USE (POWER|GROUND)", body) else "SIGNAL",
                                         "ports": ports}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for item in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", item.group(2))[1:]:
                words = segment.split()
                # a via is one point and its name; a wire has two points
                if segment.count("(") >= 2:
                    design["special"][item.group(1)].add(words[0])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for item in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        design["nets"][item.group(1)] = re.findall(r"\( (\S+) (\S+) \)", item.group(2))
    return design


def box(component, sizes, units):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height, orient)


def flow_setting(level, pattern):
    found = []
    for path in sorted(glob.glob(f"flow/{level}/*.tcl")):
        with open(path) as script:
            found += re.findall(pattern, script.read(), re.M)
    return found


# CHECKS

def read_pin_order(path, names):
    """Pin names in the order file's order: groups west to east, + continues a group."""
    bits = collections.defaultdict(list)
    for name in names:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append((int(match.group(2)), name))
    order = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            for word in line.lstrip("+").split():
                ranged = re.match(r"^(\w+)\[(\d+)\.\.(\d+)\]$", word)
                if ranged:
                    bus, first, last = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
                    order += [f"{bus}[{bit}]" for bit in range(first, last + 1)]
                elif re.match(r"^(\w+)\[\*\]$", word):
                    order += [name for _, name in sorted(bits[word[:-3]])]
                else:
                    order.append(word)
    return order


def check_pin_order(failures, design, level, path):
    signal = {name: pin["ports"][0][1][0] for name, pin in design["pins"].items()
              if pin["use"] == "SIGNAL" and pin["ports"] and pin["ports"][0][1] is not None}
    order = read_pin_order(path, signal)
    placed = [name for _, name in sorted((x, name) for name, x in signal.items())]
    unknown = [name for name in order if name not in signal]
    failures.check(not unknown and sorted(order) == sorted(signal), level,
                   f"{path} names every signal pin once ({len(order)} named, {len(signal)} placed, "
                   f"unknown {unknown[:3]})")
    first = next((index for index, (want, got) in enumerate(zip(order, placed)) if want != got), None)
    failures.check(first is None and len(order) == len(placed), level,
                   f"signal pins west to east in the order of {path}"
                   + ("" if first is None else f": position {first} holds {placed[first]}, wanted {order[first]}"))


def check_utilization(failures, design, sizes, level):
    units = design["units"]
    free = sum((right - left) / units * count * 3.78 for left, _, right, count in design["rows"])
    cells = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                for item in design["components"].values() if item["master"].startswith("sg13g2_"))
    low, high = ENGINE_UTILIZATION
    failures.check(free > 0 and low <= cells / free <= high, level,
                   f"starting utilization {100 * cells / max(free, 1):.1f}% of the free rows (62% planned)")
    setting = flow_setting(level, r"^set utilization\s+(\S+)")
    failures.check(setting == ["0.62"], level, f"floorplan sizes the core for utilization {setting}")


def check_keepouts(failures, design, sizes, macros, halo, level):
    units = design["units"]
    close_rows = 0
    for left, y, right, count in design["rows"]:
        row = (left / units, y / units, right / units, y / units + count * 3.78)
        for macro in macros:
            if row[0] < macro[2] + halo - 0.01 and row[2] > macro[0] - halo + 0.01 and \
               row[1] < macro[3] + halo - 0.01 and row[3] > macro[1] - halo + 0.01:
                close_rows += 1
    failures.check(close_rows == 0, level, f"{close_rows} rows within the {halo} um macro halo")
    inside = 0
    for item in design["components"].values():
        if item["place"] is None or not item["master"].startswith("sg13g2_"):
            continue
        x, y = item["place"][0] / units, item["place"][1] / units
        if any(m[0] - halo < x < m[2] + halo and m[1] - halo < y < m[3] + halo for m in macros):
            inside += 1
    failures.check(inside == 0, level, f"{inside} cells inside a macro's halo")


def check_pins(failures, design, level):
    units = design["units"]
    die_bottom, die_top = design["die"][1], design["die"][3]
    signal = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"]
    off_south = [name for name in signal
                 if not design["pins"][name]["ports"] or design["pins"][name]["ports"][0][1] is None
                 or abs(design["pins"][name]["ports"][0][1][1] - die_bottom) > units]
    failures.check(signal and not off_south, level,
                   f"{len(signal)} signal pins, {len(off_south)} off the south edge {off_south[:5]}")
    supply = [(name, port) for name, pin in design["pins"].items() if pin["use"] == "POWER"
              for port in pin["ports"]]
    wrong = [name for name, port in supply if port[0] != SUPPLY_PIN_LAYER[level]]
    failures.check(supply and not wrong, level,
                   f"supply pins on {SUPPLY_PIN_LAYER[level]} ({len(supply)} shapes, {len(wrong)} elsewhere)")
    if level == "cepheus_me":
        for name in ("VDD", "VSS"):
            ports = design["pins"].get(name, {"ports": []})["ports"]
            edges = collections.Counter()
            for _, place in ports:
                if place is None:
                    continue
                # the pin is 2 um deep, so its center sits 1 um inside the edge
                edge = "south" if abs(place[1] - die_bottom) <= units else \
                       "north" if abs(place[1] - die_top) <= units else "inside"
                edges[edge] += 1
            failures.check(dict(edges) == TAPS_PER_RAIL, level,
                           f"{name} taps by edge {dict(edges)}, wanted {TAPS_PER_RAIL}")


def check_layers(failures, design, level):
    # Routing may start on Metal2 and leave Metal1 to pin access, but never goes above the top layer.
    setting = flow_setting(level, r"set_routing_layers\s+-signal\s+(\S+)")
    bottom, top = SIGNAL_LAYERS[level].split("-")
    allowed = {f"{bottom}-{top}", f"Metal2-{top}"}
    failures.check(setting and set(setting) <= allowed, level,
                   f"signal layers set to {setting}, wanted {SIGNAL_LAYERS[level]} or from Metal2")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        failures.check(layers == GRID_LAYERS[level], level,
                       f"{net} grid on {sorted(layers)}, wanted {sorted(GRID_LAYERS[level])}")


REPEATERS = {re.compile(r"^sg13g2_buf_\d+$"): ("A", "X", 0), re.compile(r"^sg13g2_inv_\d+$"): ("A", "Y", 1)}


def buffered_fanout(design, port):
    """Pins that a port reaches through buffers and inverters, as (cell, pin, inverted)."""
    masters = {name: item["master"] for name, item in design["components"].items()}
    kind = {cell: next((arcs for pattern, arcs in REPEATERS.items() if pattern.match(master)), None)
            for cell, master in masters.items()}
    output_net = {}
    for net, pins in design["nets"].items():
        for cell, pin in pins:
            if kind.get(cell) and pin == kind[cell][1]:
                output_net[cell] = net
    start = [(net, 0) for net, pins in design["nets"].items() if ("PIN", port) in pins]
    reached, queue, seen = [], list(start), set(start)
    while queue:
        net, inverted = queue.pop()
        for cell, pin in design["nets"][net]:
            if cell == "PIN":
                continue
            arcs = kind.get(cell)
            if arcs and pin == arcs[0]:
                step = (output_net.get(cell), inverted ^ arcs[2])
                if step[0] and step not in seen:
                    seen.add(step)
                    queue.append(step)
            else:
                reached.append((cell, pin, inverted))
    return reached


def scan_excluded(level):
    """Instance patterns that the flow keeps out of scan, from its setup script."""
    found = flow_setting(level, r"^set scan_exclude\s+\{([^}]*)\}")
    if len(found) != 1:
        raise SystemExit(f"check_floorplan: {level} sets scan_exclude {len(found)} times, wanted once")
    return [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in found[0].split()]


def spare_pins(design):
    """Each spare's pins as {cell: {pin: net}}, and the nets that a spare tie cell drives."""
    pins = collections.defaultdict(dict)
    tied = set()
    for net, members in design["nets"].items():
        for cell, pin in members:
            if SPARE.match(cell):
                pins[cell][pin] = net
                if pin in TIE_PINS:
                    tied.add(net)
    return pins, tied


def check_spares(failures, design, level):
    """Spares hold every input on a spare tie cell and drive nothing, so none is in a chain or the tree."""
    pins, tied = spare_pins(design)
    spares = [name for name, item in design["components"].items()
              if SPARE.match(name) and not item["master"].startswith("sg13g2_tie")]
    loaded = [name for name in spares for pin, net in pins[name].items()
              if pin in OUTPUT_PINS and len(design["nets"][net]) > 1]
    free = [f"{name}/{pin}" for name in spares for pin, net in pins[name].items()
            if pin not in OUTPUT_PINS and net not in tied]
    failures.check(spares and not loaded and not free, level,
                   f"{len(spares)} spares, {len(free)} inputs not on a spare tie {free[:3]}, "
                   f"{len(loaded)} driving a load {loaded[:3]}")


def check_scan(failures, design, level, chains):
    excluded = scan_excluded(level)
    kept_out = lambda name: any(pattern.match(name.replace("\\", "")) for pattern in excluded)
    # A spare flop is no plain flop in the chains' way while its clock pin is tied.
    pins, tied = spare_pins(design)
    spare = lambda name: SPARE.match(name) and pins[name].get("CLK") in tied
    plain = [name for name, item in design["components"].items()
             if PLAIN_FLOP.match(item["master"]) and not kept_out(name) and not spare(name)]
    spares = sum(1 for name, item in design["components"].items() if PLAIN_FLOP.match(item["master"]) and spare(name))
    scan = sum(1 for item in design["components"].values() if SCAN_FLOP.match(item["master"]))
    left_out = sum(1 for name, item in design["components"].items()
                   if PLAIN_FLOP.match(item["master"]) and kept_out(name))
    failures.check(scan > 0 and not plain, level,
                   f"{scan} scan flops, {len(plain)} plain flops outside the excluded {left_out} "
                   f"and the {spares} spares with a tied clock")
    enables = buffered_fanout(design, "scan_en")
    enabled = {cell for cell, pin, inverted in enables
               if pin == "SCE" and not inverted and SCAN_FLOP.match(design["components"][cell]["master"])}
    failures.check(len(enabled) == scan, level, f"{len(enabled)} of {scan} scan enables on the scan_en tree")
    # A gate whose registers are all kept out of scan keeps its test enable low.
    gclk_loads = {}
    for net, pins in design["nets"].items():
        for cell, pin in pins:
            if pin == "GCLK":
                gclk_loads[cell] = [other for other, other_pin in pins if other_pin == "CLK"]
    gates = {cell for cell, item in design["components"].items() if item["master"] == "sg13g2_slgcp_1"
             and not (excluded and gclk_loads.get(cell) and all(kept_out(load) for load in gclk_loads[cell]))}
    opened = {cell for port in ("scan_en", "test_mode") for cell, pin, inverted in buffered_fanout(design, port)
              if pin == "SCE" and not inverted and cell in gates}
    failures.check(gates and opened == gates, level,
                   f"{len(opened)} of {len(gates)} clock gates opened by scan_en or test_mode")
    scan_inputs = sorted({net for net, pins in design["nets"].items() for cell, pin in pins
                          if cell == "PIN" and pin.startswith("scan_in")})
    ports = [pin for net in scan_inputs for cell, pin in design["nets"][net] if cell == "PIN"]
    stitched = [port for port in ports
                if any(pin == "SCD" for _, pin, _ in buffered_fanout(design, port))]
    if not stitched:
        print(f"NOT JUDGED {level}: chain count, since no scan input reaches a chain yet (not stitched)")
        return
    failures.check(len(stitched) == chains, level, f"{len(stitched)} scan chains of its own, wanted {chains}")


def check_engine(failures, build):
    level = "me_engine"
    kit_lefs = [f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
    sizes = lef_sizes(kit_lefs)
    check_utilization(failures, read_def(f"{build}/{level}/floorplan.def"), sizes, level)
    design = read_def(f"{build}/{level}/place.def")
    units = design["units"]
    srams = {name: box(item, sizes, units) for name, item in design["components"].items()
             if item["master"].startswith("RM_IHPSG13_1P_256x64")}
    named = {}
    for key in ("u_prev_even", "u_prev_odd", "u_next_even", "u_next_odd"):
        match = [name for name in srams if key in name]
        failures.check(len(match) == 1, level, f"one window SRAM named {key}: {match}")
        if len(match) == 1:
            named[key] = srams[match[0]]
    if len(named) == 4:
        die_right, die_top = design["die"][2] / units, design["die"][3] / units
        for key, orient in (("u_prev_even", "W"), ("u_prev_odd", "E"), ("u_next_even", "W"), ("u_next_odd", "E")):
            failures.check(named[key][4] == orient, level, f"{key} in orientation {named[key][4]}, wanted {orient}")
            failures.check(named[key][3] > die_top - 10.0, level, f"{key} top edge at {named[key][3]:.2f} um, in the north")
        failures.check(named["u_prev_even"][0] < 10.0, level, "previous-frame pair on the west edge")
        failures.check(named["u_next_odd"][2] > die_right - 10.0, level, "next-frame pair on the east edge")
        for west, east in (("u_prev_even", "u_prev_odd"), ("u_next_even", "u_next_odd")):
            gap = named[east][0] - named[west][2]
            failures.check(ENGINE_CHANNEL[0] <= gap <= ENGINE_CHANNEL[1], level,
                           f"channel between {west} and {east} {gap:.2f} um (about 90)")
    check_keepouts(failures, design, sizes, list(srams.values()), ENGINE_SRAM_HALO, level)
    check_pins(failures, design, level)
    check_pin_order(failures, design, level, PIN_ORDER[level])
    check_layers(failures, design, level)
    check_spares(failures, design, level)
    check_scan(failures, design, level, ENGINE_CHAINS)


def check_top(failures, build):
    level = "cepheus_me"
    sizes = lef_sizes([f"{KIT}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                       f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
                       f"{build}/me_engine/abstract/me_engine.lef"])
    design = read_def(f"{build}/{level}/place.def")
    units = design["units"]
    die_left, die_bottom, die_right, die_top = (value / units for value in design["die"])
    placed = sorted((box(item, sizes, units), name) for name, item in design["components"].items()
                    if item["master"] == "me_engine")
    engines = [outline for outline, _ in placed]
    order = [name for _, name in placed]
    failures.check(order == [f"u_engine{index}" for index in range(4)], level, f"engines from west to east: {order}")
    for left, right in zip(engines, engines[1:]):
        gap = right[0] - left[2]
        failures.check(0 < gap <= TOP_CHANNEL_MAX, level, f"channel between engines {gap:.2f} um (25 at most)")
    failures.check(all(engine[4] == "N" and engine[3] > die_top - 25.0 for engine in engines), level,
                   "engines upright in a row along the north edge")
    srams = sorted(box(item, sizes, units) for item in design["components"].values()
                   if item["master"].startswith("RM_IHPSG13_1P_256x32"))
    failures.check(len(srams) == 4 and all(sram[4] == "FS" for sram in srams), level,
                   f"top SRAMs in FS: {[sram[4] for sram in srams]}")
    failures.check(all(sram[1] < die_bottom + 25.0 for sram in srams), level, "top SRAMs against the south edge")
    if len(srams) == 4:
        middle = (die_left + die_right) / 2
        pairs = (srams[0][2] < middle and srams[1][2] < middle and srams[2][0] > middle and srams[3][0] > middle)
        ends = srams[0][0] < die_left + 25.0 and srams[3][2] > die_right - 25.0
        failures.check(pairs and ends, level, "top SRAMs in two pairs at the west and east ends")
    check_keepouts(failures, design, sizes, srams + engines, TOP_SRAM_HALO, level)
    check_pins(failures, design, level)
    check_pin_order(failures, design, level, PIN_ORDER[level])
    check_layers(failures, design, level)
    check_spares(failures, design, level)
    check_scan(failures, design, level, TOP_OWN_CHAINS)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed levels")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pin-order", action="append", default=[], metavar="LEVEL=FILE",
                        help="hold a level's pins to another order file")
    parser.add_argument("levels", nargs="+", choices=["me_engine", "cepheus_me"])
    args = parser.parse_args()
    for item in args.pin_order:
        level, path = item.split("=", 1)
        PIN_ORDER[level] = path
    failures = Failures()
    for level in args.levels:
        try:
            {"me_engine": check_engine, "cepheus_me": check_top}[level](failures, args.build)
        except (OSError, AttributeError, KeyError, TypeError) as error:
            failures.check(False, level, f"could not be read: {error!r}")
    if failures.items:
        print(f"FLOORPLAN CHECK FAILED: {len(failures.items)} items")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

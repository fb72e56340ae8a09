#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import numpy as np

SUPPLY = 1.2
RAIL_LIMIT_PCT = 2.0
DENSITY_SHARE = 0.7
ENGINES = ("u_engine0", "u_engine1", "u_engine2", "u_engine3")
LEVELS = ("me_engine", "cepheus_me")
RAILS = ("VDD", "VSS")


class ReportError(Exception):
    pass


# FIGURES OF THE SOLVES

def read_top(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path} is missing or empty")
    top = {"drop": {}, "taps": [], "left_out": [], "layers": [], "engines": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "power":
                top["power"] = float(words[1])
            elif kind == "scale":
                top["scale"] = float(words[1])
            elif kind == "die":
                top["die"] = tuple(map(float, words[1:5]))
            elif kind == "engine":
                top["engines"][words[1]] = tuple(map(float, words[2:6]))
            elif kind == "drop":
                top["drop"][(words[1], words[2])] = float(words[3])
            elif kind == "tap":
                x, y = map(float, words[2].split(","))
                top["taps"].append({"rail": words[1], "x": x, "y": y, "current": float(words[3]),
                                    "width": float(words[4]), "density": float(words[5])})
            elif kind == "tap_left_out":
                x, y = map(float, words[2].split(","))
                top["left_out"].append({"rail": words[1], "x": x, "y": y})
            elif kind == "layer":
                pass
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    for key in ("power", "scale", "die"):
        if key not in top:
            raise ReportError(f"{path} has no {key} line")
    for engine in ENGINES:
        if engine not in top["engines"]:
            raise ReportError(f"{path} has no outline of {engine}")
        for rail in RAILS:
            if (rail, engine) not in top["drop"]:
                raise ReportError(f"{path} has no {rail} drop at {engine}")
    for rail in RAILS:
        if (rail, "top_cells") not in top["drop"]:
            raise ReportError(f"{path} has no {rail} drop of the top's cells")
        if not [tap for tap in top["taps"] if tap["rail"] == rail]:
            raise ReportError(f"{path} has no {rail} tap")
    return top


def read_engines(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path} is missing or empty: the engine solve did not finish")
    figures = {"drop": {}, "layers": [], "faults": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "drop":
                figures["drop"][(words[1], words[2])] = {"drop": float(words[3]), "cell": words[4],
                                                         "landings": int(words[5])}
            elif words[0] == "layer":
                figures["layers"].append({"rail": words[1], "layer": words[2], "where": words[3],
                                          "density": float(words[4]), "width": words[5],
                                          "limit": float(words[6]), "place": words[7],
                                          "skipped": int(words[8])})
            elif words[0] == "fault":
                figures["faults"].append(line.split(None, 1)[1])
            elif words[0] == "verdict" and words[1] in ("PASS", "FAIL"):
                figures["verdict"] = words[1]
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if "verdict" not in figures:
        raise ReportError(f"{path} has no verdict")
    for engine in ENGINES:
        for rail in RAILS:
            if (rail, engine) not in figures["drop"]:
                raise ReportError(f"{path} has no {rail} drop of {engine}")
    if not figures["layers"]:
        raise ReportError(f"{path} has no layer density")
    return figures


def read_voltages(path):
    """Node voltages of a solve as (instance, x, y, volts) columns."""
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path} is missing or empty")
    names, xs, ys, volts = [], [], [], []
    with path.open() as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or len(header) != 6:
            raise ReportError(f"{path} has no voltage header")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise ReportError(f"{path}:{number}: cannot read '{','.join(row)}'")
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not names:
        raise ReportError(f"{path} lists no node")
    return np.array(names), np.array(xs), np.array(ys), np.array(volts)


# SIGN-OFF FIGURES
# The drop of each supply net at peak power, and its limit, from the ir check of each level's run.

def signoff_limit(level):
    path = Path("signoff") / f"{level}.limits.toml"
    with path.open("rb") as source:
        limits = tomllib.load(source).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise ReportError(f"{path} has no ir_drop_pct")
    return float(limits["ir_drop_pct"])


def figure(report, name):
    """A figure of a sign-off report, from its top-level figures or any check's."""
    value = report.get("figures", {}).get(name)
    for check in report.get("checks", {}).values():
        if value is None and isinstance(check, dict):
            value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def read_signoff(folder, build, level):
    path = folder / level / "report.json"
    result = {"level": level, "path": path, "limit": signoff_limit(level), "rails": {}}
    if not path.is_file():
        result["state"] = "not run"
        return result
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} cannot be read: {error}")
    result["verdict"] = report.get("verdict", "none")

    # A run on another layout than the one reported on is stale.
    layout = build / level / "final.def"
    # The run's own configuration names the layout it signed off; an ECO's run also reads its
    # frozen start, which is another final.def.
    config = Path("signoff") / f"{report.get('name')}.toml"
    if not config.is_file():
        result["state"] = f"the run's configuration {config} is missing"
        return result
    with config.open("rb") as source:
        signed = tomllib.load(source).get("files", {}).get("def")
    if not signed or Path(signed).resolve() != layout.resolve():
        result["state"] = f"the run signed off {signed}, not {layout}"
        return result
    digests = [report.get("inputs", {}).get(signed)]
    if digests[0] is None:
        result["state"] = f"the run names no {signed} among its inputs"
        return result
    if not layout.is_file() or hashlib.sha256(layout.read_bytes()).hexdigest() != digests[0]:
        result["state"] = f"stale, the run was made on another {layout}"
        return result

    # The top counts each engine with the power of the engine's own whole run. Without one it
    # counts none, and the top's drop then leaves out the engines' current, so the top's power
    # must hold four engines' worth.
    if level == "cepheus_me":
        engine_path = folder / "me_engine" / "report.json"
        engine = json.loads(engine_path.read_text()) if engine_path.is_file() else {}
        engine_mw, top_mw = figure(engine, "power_mw"), figure(report, "power_mw")
        if engine_mw is None or top_mw is None:
            result["state"] = "no power_mw figure in the engine's or the top's run"
            return result
        if top_mw < 4 * engine_mw:
            result["state"] = (f"the engines are not loaded: the top's run has {top_mw:.1f} mW in all, "
                               f"less than four engines of {engine_mw:.1f} mW")
            return result
        result["loads"] = (engine_mw, top_mw)

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        result["state"] = "no ir check in the run"
        return result
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", item.get("text", ""))
        if not found:
            raise ReportError(f"{path}: cannot read the ir item {name}: '{item.get('text', '')}'")
        if float(found.group(2)) != result["limit"]:
            raise ReportError(f"{path}: the ir limit {found.group(2)}% is not the {result['limit']}% of the limits file")
        result["rails"][name.split("/", 1)[1]] = {"pct": float(found.group(1)), "mv": float(found.group(3)),
                                                  "status": item.get("status", ""),
                                                  "where": found.group(4).split(" [")[0]}
    missing = [rail for rail in RAILS if rail not in result["rails"]]
    result["state"] = f"no drop of {', '.join(missing)}" if missing else "read"
    return result


# DROP MAPS

def drop_points(grid, top, rail):
    """Summed drop in mV at 1.25 times peak at every cell supply node, in die coordinates."""
    scale = top["scale"]
    names, xs, ys, volts = read_voltages(grid / f"top_{rail}.voltage.csv")
    drops = volts if rail == "VSS" else SUPPLY - volts
    own = ~np.isin(names, ENGINES)
    parts = [(xs[own], ys[own], 1e3 * scale * drops[own])]
    for engine in ENGINES:
        left, bottom = top["engines"][engine][:2]
        at_engine = top["drop"][(rail, engine)]
        _, ex, ey, ev = read_voltages(grid / f"{engine}_{rail}.voltage.csv")
        own_drop = ev if rail == "VSS" else SUPPLY - ev
        parts.append((ex + left, ey + bottom, 1e3 * (at_engine + scale * own_drop)))
    return [np.concatenate(column) for column in zip(*parts)]


def draw_map(grid, top, rail, image, title_note):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    x, y, drop = drop_points(grid, top, rail)
    die_left, die_bottom, die_right, die_top = top["die"]
    step = 10.0
    columns = int(np.ceil((die_right - die_left) / step))
    rows = int(np.ceil((die_top - die_bottom) / step))
    column = np.clip(((x - die_left) / step).astype(int), 0, columns - 1)
    row = np.clip(((y - die_bottom) / step).astype(int), 0, rows - 1)
    raster = np.full(rows * columns, np.nan)
    flat = row * columns + column
    order = np.argsort(drop)
    raster[flat[order]] = drop[order]
    raster = raster.reshape(rows, columns)

    # The scale ends at the 2% limit, so that maps of two layouts compare by colour, unless the
    # drop goes past it.
    limit_mv = 1e3 * SUPPLY * RAIL_LIMIT_PCT / 100
    top_mv = max(limit_mv, float(np.nanmax(raster)))
    worst = int(np.argmax(drop))

    figure, axes = plt.subplots(figsize=(9.0, 4.9), dpi=80)
    axes.set_facecolor("#d9d9d9")
    shown = axes.imshow(raster, origin="lower", cmap="inferno", vmin=0.0, vmax=top_mv,
                        extent=(die_left, die_left + columns * step, die_bottom, die_bottom + rows * step),
                        interpolation="nearest")
    axes.add_patch(Rectangle((die_left, die_bottom), die_right - die_left, die_top - die_bottom,
                             fill=False, edgecolor="black", linewidth=1.2))
    for engine, (left, bottom, right, upper) in top["engines"].items():
        axes.add_patch(Rectangle((left, bottom), right - left, upper - bottom, fill=False,
                                 edgecolor="#2c7fb8", linewidth=1.0))
        axes.text(left + 12, bottom + 14, engine, color="white", fontsize=8, va="bottom",
                  bbox={"facecolor": "#2c7fb8", "alpha": 0.8, "linewidth": 0, "pad": 1})
    for tap in top["taps"]:
        if tap["rail"] != rail:
            continue
        north = tap["y"] > (die_bottom + die_top) / 2
        axes.plot(tap["x"], tap["y"], marker="v" if north else "^", markersize=9, color="#1a9850",
                  markeredgecolor="black", clip_on=False)
        axes.text(tap["x"], tap["y"] + (-60 if north else 45), f"{1e3 * tap['current']:.1f} mA",
                  ha="center", va="top" if north else "bottom", fontsize=7, color="black",
                  bbox={"facecolor": "white", "alpha": 0.75, "linewidth": 0, "pad": 1})
    for tap in top["left_out"]:
        if tap["rail"] == rail:
            axes.plot(tap["x"], tap["y"], marker="x", markersize=9, color="red", clip_on=False)
    axes.plot(x[worst], y[worst], marker="o", markersize=8, markerfacecolor="none", markeredgecolor="cyan",
              markeredgewidth=1.5)
    east = x[worst] > (die_left + die_right) / 2
    axes.text(x[worst] + (-30 if east else 30), y[worst] - 40, f"worst {drop[worst]:.2f} mV", color="cyan",
              fontsize=8, ha="right" if east else "left", va="top",
              bbox={"facecolor": "black", "alpha": 0.6, "linewidth": 0, "pad": 1})
    axes.set_xlim(die_left - 20, die_right + 20)
    axes.set_ylim(die_bottom - 20, die_top + 20)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{rail} static drop at {top['scale']:g} times peak, both levels summed{title_note}",
                   fontsize=10)
    bar = figure.colorbar(shown, ax=axes, fraction=0.025, pad=0.02)
    ticks = np.arange(0.0, top_mv + 1e-9, 3.0 if top_mv <= 30 else 6.0)
    bar.set_ticks(ticks)
    bar.set_ticklabels([f"{mv:.0f} ({mv / (10 * SUPPLY):.2f}%)" for mv in ticks])
    bar.ax.tick_params(labelsize=8)
    bar.set_label(f"drop, mV (% of {SUPPLY} V)")
    figure.tight_layout()
    figure.savefig(image, dpi=80, pil_kwargs={"optimize": True})
    plt.close(figure)
    return float(drop[worst]), (float(x[worst]), float(y[worst]))


# RUN NAME

def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def run_name(record):
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()
               if not line[3:].startswith(str(record))]
    return commit, changed


def make_command(fallback):
    """The make command line that this run came from, options included, read from the process
    tree. The make variables alone are the fallback."""
    process = os.getppid()
    for _ in range(4):
        try:
            arguments = Path(f"/proc/{process}/cmdline").read_bytes().split(b"\0")[:-1]
            status = Path(f"/proc/{process}/status").read_text()
        except OSError:
            break
        if arguments and Path(arguments[0].decode()).name == "make":
            words = ["make"] + [argument.decode() for argument in arguments[1:]]
            # A make started by another make takes its variables from the environment: the
            # fallback's assignments name them.
            words += [word for word in fallback.split() if "=" in word and word not in words]
            return " ".join(words)
        found = [line for line in status.splitlines() if line.startswith("PPid:")]
        if not found:
            break
        process = int(found[0].split()[1])
    return fallback


# REPORT

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--layout-only", action="store_true")
    parser.add_argument("--layout-commit")
    options = parser.parse_args()

    top = read_top(options.grid / "top.rpt")
    engines = read_engines(options.grid / "engine.rpt")
    scale = top["scale"]
    faults = [f"own model: {fault}" for fault in engines["faults"]]

    # OWN MODEL
    drop_rows = []
    for rail in RAILS:
        cells = 100 * top["drop"][(rail, "top_cells")] / SUPPLY
        at_engines = [100 * top["drop"][(rail, engine)] / SUPPLY for engine in ENGINES]
        own = [100 * engines["drop"][(rail, engine)]["drop"] / SUPPLY for engine in ENGINES]
        sums = [a + b for a, b in zip(at_engines, own)]
        worst = max(cells, *sums)
        where = "top cells" if worst == cells else ENGINES[sums.index(worst)]
        state = "met" if worst <= RAIL_LIMIT_PCT else "over"
        drop_rows.append((rail, f"{cells:.3f}", f"{min(at_engines):.3f} to {max(at_engines):.3f}",
                          f"{min(own):.3f} to {max(own):.3f}", f"{worst:.3f} ({where})",
                          f"{RAIL_LIMIT_PCT:.1f}", state))

    # SIGN-OFF
    signoff_rows = []
    signoff_notes = []
    signoff_sums = {rail: [] for rail in RAILS}
    for level in LEVELS:
        figures = read_signoff(options.signoff, options.build, level)
        for rail, values in figures["rails"].items():
            if figures["state"] == "read" and rail in signoff_sums:
                signoff_sums[rail].append(values["pct"])
        for rail in RAILS:
            if figures["state"] == "read":
                value = figures["rails"][rail]["pct"]
                state = "met" if value <= figures["limit"] else "over"
                if (state == "met") != (figures["rails"][rail]["status"] == "pass"):
                    raise ReportError(f"{figures['path']}: {rail} is {figures['rails'][rail]['status']} at {value}%")
                if state == "over":
                    faults.append(f"sign-off: {level} {rail} drop {value:.3f}% over its {figures['limit']}%")
                signoff_rows.append((rail, level, f"{value:.3f}", f"{figures['limit']:.1f}", state,
                                     f"{figures['rails'][rail]['mv']:.2f} mV at {figures['rails'][rail]['where']}"))
            else:
                state = "not read, layout-only report" if options.layout_only else figures["state"]
                if not options.layout_only:
                    faults.append(f"sign-off: {level} {rail}: {figures['state']} ({figures['path']})")
                signoff_rows.append((rail, level, "-", f"{figures['limit']:.1f}", state, ""))
        if figures["state"] == "read":
            partial = ", a run of some checks only" if figures["verdict"] == "PARTIAL" else ""
            loads = ""
            if "loads" in figures:
                loads = f", {figures['loads'][1]:.1f} mW in all with each engine at {figures['loads'][0]:.1f} mW"
            signoff_notes.append(f"``{figures['path']}`` (verdict {figures['verdict']}{partial}{loads})")

    # TAPS
    tm2 = [row for row in engines["layers"] if row["layer"] == "top:TopMetal2"]
    if not tm2:
        raise ReportError("no TopMetal2 limit among the layer figures")
    tm2_limit = tm2[0]["limit"]
    tap_rows = []
    for rail in RAILS:
        taps = [tap for tap in top["taps"] if tap["rail"] == rail]
        total = sum(tap["current"] for tap in taps)
        for tap in taps:
            share = 100 * tap["density"] / tm2_limit
            tap_rows.append((rail, f"{tap['x']:.1f}, {tap['y']:.1f}", f"{1e3 * tap['current']:.2f}",
                             f"{100 * tap['current'] / total:.1f}", f"{tap['density']:.3f}",
                             f"{share:.1f}", "met" if share <= 100 * DENSITY_SHARE else "over"))
        for tap in top["left_out"]:
            if tap["rail"] == rail:
                tap_rows.append((rail, f"{tap['x']:.1f}, {tap['y']:.1f}", "left out", "-", "-", "-", "-"))
                faults.append(f"{rail}: the tap at {tap['x']:.1f}, {tap['y']:.1f} was left out (SKIP_TAP)")
        if len(taps) != 5:
            faults.append(f"{rail}: {len(taps)} taps solved, not 5")

    # LAYERS
    worst_layers = {}
    for row in engines["layers"]:
        key = (row["rail"], row["layer"])
        if key not in worst_layers or row["density"] > worst_layers[key]["density"]:
            worst_layers[key] = row
    layer_rows = []
    for (rail, layer), row in sorted(worst_layers.items()):
        share = 100 * row["density"] / row["limit"]
        note = f", {row['skipped']} pieces on macro pins skipped" if row["skipped"] else ""
        layer_rows.append((rail, layer, row["where"], f"{row['density']:.4f}", row["width"], f"{row['limit']:g}",
                           f"{share:.1f}", "met" if share <= 100 * DENSITY_SHARE else "over",
                           row["place"] + note))

    # PICTURES
    record = options.record
    record.parent.mkdir(parents=True, exist_ok=True)
    maps = {}
    for rail in RAILS:
        image = Path(f"{record}_{rail.lower()}.png")
        maps[rail] = (image, *draw_map(options.grid, top, rail, image,
                                        f", layout {options.layout_commit}" if options.layout_commit else ""))

    # SUMMARY
    commit, changed = run_name(record)
    verdict = "GRID REPORT FAIL" if faults or engines["verdict"] != "PASS" else "GRID REPORT PASS"
    title = "Power grid report"
    lines = [title, "=" * len(title), ""]
    lines.append(f"Generated by ``scripts/grid_report.py`` with ``{make_command(options.command)}`` at commit ``{commit}``"
                 + (f", on the layout built from commit ``{options.layout_commit}``." if options.layout_commit
                    else ", on the layout built from it."))
    if changed:
        lines.append(f"The work tree had uncommitted changes in {', '.join(sorted(changed))}.")
    lines.append("Edit the script, not this file.")
    if options.layout_only:
        lines += ["", "This is a layout-only report (``LAYOUT_ONLY=1``): the sign-off runs were not read, "
                      "and their lines say so."]
    lines += ["", f"Peak is the workload run's power of {1e3 * top['power']:.1f} mW at the typical corner. "
                  f"The own model's figures are taken at {scale:g} times that.", ""]

    lines += ["Static drop, own model", "----------------------", "",
              f"In % of {SUPPLY} V at {scale:g} times peak. The top's drop at an engine is the one at the "
              "engine's load node, and each engine copy adds its own drop from the points where the top's "
              "straps land on it.", ""]
    lines += rst_table(("rail", "top cells", "top at engines", "engines' own", "worst sum", "limit", "state"),
                       drop_rows)
    lines += ["", "Static drop, sign-off", "---------------------", "",
              "In % of the supply at peak, from the ir check of each level's sign-off run, against that "
              "level's share of the 2%.", ""]
    lines += rst_table(("rail", "level", "drop", "limit", "state", "where"), signoff_rows)
    if signoff_notes:
        lines += ["", "Read from " + " and ".join(signoff_notes) + "."]
    if all(len(values) == len(LEVELS) for values in signoff_sums.values()):
        lines += ["", "Summed over both levels at peak: "
                  + ", ".join(f"{rail} {sum(values):.3f}%" for rail, values in signoff_sums.items())
                  + f", against {RAIL_LIMIT_PCT / scale:.1f}%."]
    lines += ["", "Supply taps", "-----------", "",
              f"Current at {scale:g} times peak, and density against {100 * DENSITY_SHARE:.0f}% of "
              f"TopMetal2's DC limit of {tm2_limit:g} mA/um.", ""]
    lines += rst_table(("rail", "tap (um)", "mA", "% of rail", "mA/um", "% of limit", "state"), tap_rows)
    lines += ["", "Current density by layer", "------------------------", "",
              f"Highest density on each layer at {scale:g} times peak, against {100 * DENSITY_SHARE:.0f}% of "
              "the technology LEF's DCCURRENTDENSITY. The engine rows give the worst copy.", ""]
    lines += rst_table(("rail", "layer", "where", "mA/um", "width", "limit", "% of limit", "state", "at (um)"),
                       layer_rows)
    lines += ["", "Drop maps", "---------", "",
              "Each cell's supply node is coloured by its summed drop, with the worst node in a 10 um "
              "square shown. Taps are green triangles with their current, engines are outlined in blue.", ""]
    for rail in RAILS:
        image, worst, (wx, wy) = maps[rail]
        lines += [f".. figure:: {image.name}", "",
                  f"   {rail}: worst {worst:.2f} mV ({worst / (10 * SUPPLY):.3f}%) at {wx:.1f}, {wy:.1f} um.", ""]
    lines += ["Verdict", "-------", ""]
    lines += [f"- {fault}" for fault in faults] or ["No fault."]
    lines += ["", verdict, ""]
    text = "\n".join(lines)
    Path(f"{record}.rst").write_text(text)
    (options.grid / "report.rst").write_text(text)
    print(text)
    return 1 if verdict.endswith("FAIL") else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ImportError, subprocess.CalledProcessError) as error:
        print(f"GRID REPORT FAIL: {error}")
        sys.exit(1)

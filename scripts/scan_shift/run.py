#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENGINES = 4
ENGINE_CHAINS = 4
TOP_CHAINS = 24
PREFIX = 8          # zeros ahead of every flush, so that a chain of the wrong length shows
FLUSH_EXTRA = 16    # flush bits beyond the chain length
SEED = 1


# Exit 1 is a failed check, exit 2 a check that could not run.
def fail(message, status=2):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(status)


def kit_files():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [f"{cells}/sg13g2_stdcell.v", f"{cells}/sg13g2_udp.v",
             f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             f"{srams}/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
             f"{srams}/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"kit model {path} is missing")
    return files


def read_level(path, name):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    try:
        modules = netlist.read_modules(path)
    except (ValueError, IndexError) as error:
        fail(f"{path} could not be read: {error}")
    if name not in modules:
        fail(f"{path} has no module {name}")
    return modules[name]


# TRACING
def trace(graph, chains, block_chains=None):
    """Returns {chain: (order, inversion)} and {chain: reason} for chains that do not trace."""
    traced = {}
    broken = {}
    for chain in chains:
        try:
            traced[chain] = netlist.trace_chain(graph, f"scan_in[{chain}]", f"scan_out[{chain}]", block_chains)
        except netlist.TraceError as error:
            broken[chain] = str(error)
    return traced, broken


def off_chain(module, traced):
    on_chain = {item for order, _ in traced.values() for item in order if isinstance(item, str)}
    return [name for name in netlist.scan_flops(module) if name not in on_chain]


# STIMULUS
def stimulus(lengths, inversions, chains):
    longest = max(lengths.values())
    loaded = PREFIX + 2 * longest + FLUSH_EXTRA
    rows = loaded + longest + 1
    streams = {}
    flush_rows = {}
    load_rows = {}
    generator = random.Random(SEED)
    for chain, length in lengths.items():
        start = loaded - 2 * length - FLUSH_EXTRA
        flush = [(index // 2) % 2 for index in range(length + FLUSH_EXTRA)]
        load = [generator.randint(0, 1) for _ in range(length)]
        stream = [0] * start + flush + load
        streams[chain] = stream + [0] * (rows - len(stream))
        flush_rows[chain] = range(start + length - 4, loaded)
        load_rows[chain] = range(loaded, loaded + length)
    lines = []
    for row in range(rows):
        scan_in = expected = flush_mask = load_mask = 0
        for chain, length in lengths.items():
            scan_in |= streams[chain][row] << chain
            if row >= length:
                expected |= (streams[chain][row - length] ^ inversions[chain]) << chain
            if row in flush_rows[chain]:
                flush_mask |= 1 << chain
            if row in load_rows[chain]:
                load_mask |= 1 << chain
        word = (row == loaded) << (4 * chains)
        word |= scan_in << (3 * chains) | expected << (2 * chains) | flush_mask << chains | load_mask
        lines.append(format(word, "x"))
    counts = {chain: (len(flush_rows[chain]), len(load_rows[chain])) for chain in lengths}
    return lines, counts


# SIMULATION
def simulate(work, files, defines, lines, time_limit):
    os.makedirs(work, exist_ok=True)
    stimulus_file = os.path.join(work, "stimulus.hex")
    with open(stimulus_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("".join(f"+define+{define}\n" for define in defines))
        handle.write("".join(f"{path}\n" for path in files))
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    command = [os.path.join(ROOT, "tools/netlist_sim.sh"), filelist, "scan_tb", log, f"+stimulus={stimulus_file}"]
    began = time.time()
    try:
        status = subprocess.run(command, timeout=time_limit).returncode
    except subprocess.TimeoutExpired:
        fail(f"time-out after {time_limit} s (log {log})")
    print(f"simulation: {time.time() - began:.0f} s, log {log}")
    if not os.path.isfile(log):
        fail(f"the simulator wrote no log (exit {status})")
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        first = next((line for line in text.splitlines() if re.search(r"error|fatal", line, re.I)), f"see {log}")
        fail(f"simulator exit {status}: {first}")
    if "SCAN DONE" not in text:
        fail(f"the bench printed no end (log {log})")
    results = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) flush (\d+) (\d+) load (\d+) (\d+) first (-?\d+)$", text, re.M):
        results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return results


# VERDICT
def report(level, chains, traced, broken, names, counts, results):
    failed = False
    for chain in chains:
        label = f"chain {chain:2d}  {names.get(chain, ''):<24}" if level == "cepheus_me" else f"chain {chain}"
        if chain in broken:
            print(f"{label} cannot be traced: {broken[chain]}  FAIL")
            failed = True
            continue
        order, inversion = traced[chain]
        length = netlist.chain_length(order)
        result = results.get(chain) if results is not None else None
        if result is None:
            print(f"{label} length {length:4d}  not simulated  FAIL")
            failed = True
            continue
        flush_checked, flush_errors, load_checked, load_errors, first = result
        expected_flush, expected_load = counts[chain]
        good = (flush_checked == expected_flush and load_checked == expected_load
                and flush_errors == 0 and load_errors == 0)
        detail = f"flush {flush_checked - flush_errors}/{flush_checked}  load {load_checked - load_errors}/{load_checked}"
        if flush_checked != expected_flush or load_checked != expected_load:
            detail += f" (expected {expected_flush} and {expected_load} bits)"
        if first >= 0:
            detail += f"  first mismatch at shift {first}"
        inverted = "  inverting" if inversion else ""
        print(f"{label} length {length:4d}{inverted}  {detail}  {'pass' if good else 'FAIL'}")
        failed |= not good
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["me_engine", "cepheus_me"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="netlist of the level (build/LEVEL/final.v)")
    parser.add_argument("--engine-netlist", help="engine netlist for the top (build/me_engine/final.v)")
    parser.add_argument("--work", help="folder for the run (build/scan_shift/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    build = args.build
    level_netlist = args.netlist or os.path.join(build, args.level, "final.v")
    engine_netlist = args.engine_netlist or os.path.join(build, "me_engine", "final.v")
    work = args.work or os.path.join(build, "scan_shift", args.level)
    files = kit_files()
    print(f"{args.level}: {level_netlist}")

    # CHAINS OF THE ENGINE
    engine = read_level(engine_netlist if args.level == "cepheus_me" else level_netlist, "me_engine")
    engine_traced, engine_broken = trace(netlist.Graph(engine), range(ENGINE_CHAINS))
    engine_loose = off_chain(engine, engine_traced)

    if args.level == "me_engine":
        chains = list(range(ENGINE_CHAINS))
        traced, broken = engine_traced, engine_broken
        loose = engine_loose
        names = {}
        files += [level_netlist]
        defines = [f"CHAINS={ENGINE_CHAINS}"]
    else:
        if engine_broken:
            print(f"engine netlist {engine_netlist}: chains {sorted(engine_broken)} cannot be traced")
        block_chains = {"me_engine": {chain: (netlist.chain_length(order), inversion)
                                      for chain, (order, inversion) in engine_traced.items()}}
        top = read_level(level_netlist, "cepheus_me")
        chains = list(range(TOP_CHAINS))
        traced, broken = trace(netlist.Graph(top, {"me_engine": engine}), chains, block_chains)
        loose = off_chain(top, traced)
        if engine_loose:
            print(f"engine netlist: {len(engine_loose)} scan flops on no chain, {engine_loose[0]} first")
            loose = loose + [f"me_engine.{name}" for name in engine_loose]
        names = {}
        for chain in list(traced):
            blocks = [item for item in traced[chain][0] if isinstance(item, tuple)]
            engine_index, engine_chain = divmod(chain, ENGINE_CHAINS)
            wanted = [(f"u_engine{engine_index}", engine_chain)] if chain < ENGINES * ENGINE_CHAINS else []
            found = [(instance, block_chain) for instance, block_chain, _ in blocks]
            if found != wanted:
                broken[chain] = f"passes {found or 'no engine'}, expected {wanted or 'no engine'}"
                del traced[chain]
                continue
            own = sum(1 for item in traced[chain][0] if isinstance(item, str))
            names[chain] = f"u_engine{engine_index} chain {engine_chain}" if wanted else "top"
            if wanted and own:
                names[chain] += f" + {own} top"
        files += [engine_netlist, level_netlist]
        defines = [f"CHAINS={TOP_CHAINS}", "TOP_LEVEL"]

    # SIMULATION
    # Chains that do not trace are shifted too, but not compared.
    results = None
    counts = {}
    if not traced:
        print("simulation: not run, since no chain traces")
    else:
        lengths = {chain: netlist.chain_length(order) for chain, (order, _) in traced.items()}
        inversions = {chain: inversion for chain, (_, inversion) in traced.items()}
        lines, counts = stimulus(lengths, inversions, len(chains))
        defines += [f"ROWS={len(lines)}", "FUNCTIONAL"]
        results = simulate(work, files + [os.path.join(ROOT, "scripts/scan_shift/scan_tb.sv")],
                           defines, lines, args.timeout)

    failed = report(args.level, chains, traced, broken, names, counts, results)
    if loose and not broken:
        print(f"{len(loose)} scan flops on no chain, {loose[0]} first  FAIL")
        failed = True
    total = sum(netlist.chain_length(order) for order, _ in traced.values())
    if failed:
        fail(f"{args.level}, {len(chains)} chains, {total} flops traced", 1)
    print(f"SCAN SHIFT PASS: {args.level}, {len(chains)} chains, {total} flops")


if __name__ == "__main__":
    main()

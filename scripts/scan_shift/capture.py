#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENGINE_CHAINS = 4
TOP_CHAINS = 24
PATTERNS = 80
SEED = 1
SHOWN = 20          # mismatches printed one by one
TOP_ROOT = "u_clock_mux.u_cell"
PROBES = {"D", "S", "Q", "R", "G", "L"}   # D, SCD, Q, RESET_B, gate enables, RESET_B with rst_n low

# Ports the bench drives itself. Every other input is drawn anew for each pattern.
TEST_PORTS = {
    "me_engine": {"clk": "test_clock", "rst_n": "rst_n", "scan_en": "scan_en", "scan_in": "scan_in",
                  "scan_out": "scan_out"},
    "cepheus_me": {"clk": "clk", "tck": "test_clock", "rst_n": "rst_n", "trst_n": "1'b0", "tms": "1'b1",
                   "tdi": "1'b0", "test_mode": "1'b1", "scan_en": "scan_en", "scan_in": "scan_in",
                   "scan_out": "scan_out"},
}

# Handshake and enable inputs, each high in half the patterns.
HANDSHAKES = {
    "me_engine": ["eng_active", "fill_valid", "cand_valid", "cfg_valid", "res_ready", "mbist_start"],
    "cepheus_me": ["pix_valid", "cvec_valid", "tvec_valid", "rvec_ready"],
}


# Exit 1 is a failed check, exit 2 a check that could not run.
def fail(message, status=2):
    print(f"SCAN CAPTURE FAIL: {message}")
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


def read_modules(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    try:
        return netlist.read_modules(path)
    except (ValueError, IndexError) as error:
        fail(f"{path} could not be read: {error}")


# REGISTERS
@dataclass
class Register:
    path: tuple             # instance names from the level down
    chain: int
    position: int           # from scan_in, from 1
    parity_in: int          # inversions from scan_in to the register
    gates: list = field(default_factory=list)   # indices into the gate list

    @property
    def name(self):
        return "/".join(self.path)


def reference(path):
    return "dut." + ".".join(f"\\{part} " for part in path)


class Level:
    """The scan registers of a level in chain order, their clock gates and their SRAMs."""

    def __init__(self, level, modules):
        self.level = level
        self.engine = modules["me_engine"]
        self.engine_drivers = netlist.Drivers(self.engine)
        self.chains = {}        # chain -> (registers in shift order, inversion)
        self.gates = []         # instance paths
        self.gate_index = {}
        self.macros = []        # (path, master)
        self.outside = []       # registers on no chain, with their clock
        engine_orders = self.trace_engine()
        if level == "me_engine":
            self.module = self.engine
            self.drivers = self.engine_drivers
            for chain, (order, inversion, parities) in engine_orders.items():
                self.chains[chain] = ([Register((name,), chain, index + 1, parity)
                                       for index, (name, parity) in enumerate(zip(order, parities))], inversion)
            self.engines = []
        else:
            self.module = modules["cepheus_me"]
            self.drivers = netlist.Drivers(self.module, {"me_engine": self.engine})
            self.engines = [instance.name for instance in self.module.instances if instance.master == "me_engine"]
            self.trace_top(engine_orders)
        self.registers = [register for chain in sorted(self.chains) for register in self.chains[chain][0]]
        self.by_register = {register.name: register for register in self.registers}
        self.by_name = {prefix: {instance.name: instance for instance in module.instances}
                        for prefix, module in self.hierarchy()}
        self.clock_gates()
        for instance_path, module in self.hierarchy():
            for instance in module.instances:
                if netlist.MACRO.match(instance.master):
                    self.macros.append((instance_path + (instance.name,), instance.master))

    def instance(self, path):
        return self.by_name[path[:-1]][path[-1]]

    def hierarchy(self):
        yield (), self.module
        for engine in self.engines:
            yield (engine,), self.engine

    def trace_engine(self):
        graph = netlist.Graph(self.engine)
        orders = {}
        for chain in range(ENGINE_CHAINS):
            parities = []
            try:
                order, inversion = netlist.trace_chain(graph, f"scan_in[{chain}]", f"scan_out[{chain}]",
                                                       parities=parities)
            except netlist.TraceError as error:
                fail(f"engine chain {chain} cannot be traced: {error}", 1)
            orders[chain] = (order, inversion, parities)
        return orders

    def trace_top(self, engine_orders):
        graph = netlist.Graph(self.module, {"me_engine": self.engine})
        block_chains = {"me_engine": {chain: (len(order), inversion)
                                      for chain, (order, inversion, _) in engine_orders.items()}}
        for chain in range(TOP_CHAINS):
            parities = []
            try:
                order, inversion = netlist.trace_chain(graph, f"scan_in[{chain}]", f"scan_out[{chain}]",
                                                       block_chains, parities)
            except netlist.TraceError as error:
                fail(f"chain {chain} cannot be traced: {error}", 1)
            registers = []
            for item, parity in zip(order, parities):
                if isinstance(item, str):
                    registers.append(Register((item,), chain, len(registers) + 1, parity))
                    continue
                instance, block_chain, _ = item
                names, _, inner = engine_orders[block_chain]
                for name, inner_parity in zip(names, inner):
                    registers.append(Register((instance, name), chain, len(registers) + 1, parity ^ inner_parity))
            self.chains[chain] = (registers, inversion)

    # CLOCK GATES
    # Every scan register must be clocked from the level's test clock root with no inversion. At the
    # top, an engine register's path goes on from the engine's clk pin.
    def clock_gates(self):
        top_paths = {}
        if self.engines:
            engine_clk = {instance.name: instance.pins["clk"][0]
                          for instance in self.module.instances if instance.master == "me_engine"}
            for engine, net in engine_clk.items():
                top_paths[engine] = self.top_clock(net, f"{engine}.clk")
        for register in self.registers:
            instance = self.instance(register.path)
            prefix = register.path[:-1]
            if prefix:
                gates, end, parity = netlist.clock_path(self.engine_drivers, instance.pins["CLK"][0])
                if end != "clk" or parity:
                    fail(f"{register.name} is clocked from {describe(end)}, not the engine's clk", 1)
                gates = [prefix + (gate.name,) for gate in gates] + top_paths[prefix[0]]
            elif self.level == "me_engine":
                gates, end, parity = netlist.clock_path(self.drivers, instance.pins["CLK"][0])
                if end != "clk" or parity:
                    fail(f"{register.name} is clocked from {describe(end)}, not clk", 1)
                gates = [(gate.name,) for gate in gates]
            else:
                gates = self.top_clock(instance.pins["CLK"][0], register.name)
            for gate in gates:
                if gate not in self.gate_index:
                    self.gate_index[gate] = len(self.gates)
                    self.gates.append(gate)
            register.gates = [self.gate_index[gate] for gate in gates]
        for instance in self.module.instances:
            if netlist.FLOP.match(instance.master) and not netlist.SCAN_FLOP.match(instance.master):
                _, end, parity = netlist.clock_path(self.drivers, instance.pins["CLK"][0])
                self.outside.append((instance.name, describe(end), parity))

    def top_clock(self, net, name):
        gates, end, parity = netlist.clock_path(self.drivers, net)
        if isinstance(end, str) or end.name != TOP_ROOT or parity:
            fail(f"{name} is clocked from {describe(end)}, not the clock mux {TOP_ROOT}", 1)
        return [(gate.name,) for gate in gates]

    def lengths(self):
        return {chain: len(registers) for chain, (registers, _) in self.chains.items()}


def describe(end):
    return end if isinstance(end, str) else f"{end.master} {end.name}"


# BENCH
def input_draws(module, level, patterns, float_input):
    """The value of every input that the bench does not drive itself, for each capture pattern and
    the reset pattern. An input keeps its value from the first shift of its pattern's load to the
    end of its capture."""
    generator = random.Random(SEED)
    ports = {port: width for port, (direction, width) in sorted(module.ports.items())
             if direction == "input" and port not in TEST_PORTS[level]}
    if float_input and float_input not in ports:
        fail(f"{float_input} is not an input that the bench draws")
    for port in HANDSHAKES[level]:
        if ports.get(port) != 1:
            fail(f"{port} is not a one-bit input of {level}")
    draws = [{} for _ in range(patterns + 1)]
    for port, width in ports.items():
        if port in HANDSHAKES[level]:
            high = set(generator.sample(range(patterns + 1), (patterns + 1) // 2))
            values = [int(pattern in high) for pattern in range(patterns + 1)]
        else:
            values = [generator.getrandbits(width) for _ in range(patterns + 1)]
        for pattern, value in enumerate(values):
            draws[pattern][port] = f"{width}'bz" if port == float_input else f"{width}'h{value:x}"
    return ports, draws


def bench_include(level, ports, draws):
    connections = dict(TEST_PORTS[level.level])
    lines = []
    for port, width in ports.items():
        lines.append(f"  logic [{width - 1}:0] input_{port};")
        connections[port] = f"input_{port}"
    pins = [f"    .{port} ({connections.get(port, '')})" for port in sorted(level.module.ports)]
    lines += ["", f"  {level.level} dut (", ",\n".join(pins), "  );", ""]
    lines += ["  task automatic apply_inputs(input int pattern);", "    case (pattern)"]
    for pattern, values in enumerate(draws):
        lines.append(f"      {pattern}: begin")
        lines += [f"        input_{port} = {value};" for port, value in values.items()]
        lines.append("      end")
    lines += ["      default: $fatal(1, \"no inputs drawn for pattern %0d\", pattern);", "    endcase",
              "  endtask", ""]
    root = "dut.\\u_clock_mux.u_cell .X" if level.level == "cepheus_me" else "test_clock"
    lines += [f"  assign root_clock = {root};", "", "  task automatic read_probes();"]
    for index, register in enumerate(level.registers):
        target = reference(register.path)
        lines.append(f"    probe_d[{index}] = {target}.D;")
        lines.append(f"    probe_scd[{index}] = {target}.SCD;")
        lines.append(f"    probe_q[{index}] = {target}.Q;")
        lines.append(f"    probe_reset[{index}] = {target}.RESET_B;")
    for index, gate in enumerate(level.gates):
        lines.append(f"    probe_gate[{index}] = {reference(gate)}.GATE;")
    lines += ["  endtask", "", "  task automatic fill_memories();"]
    for path, master in level.macros:
        depth, width = (int(size) for size in re.search(r"_(\d+)x(\d+)_", master).groups())
        model = f"{reference(path)}.i_SRAM_1P_behavioral_bm_bist"
        value = "{" + ", ".join(["$urandom"] * ((width + 31) // 32)) + "}"
        lines.append(f"    for (int word = 0; word < {depth}; word++) {model}.memory[word] = {value};")
        lines.append(f"    {model}.dr_r = {value};")
    lines += ["  endtask", ""]
    return "\n".join(lines)


def stimulus(level, patterns):
    """Rows of scan_in, and the value each register is loaded with in each pattern."""
    lengths = level.lengths()
    shifts = max(lengths.values())
    generator = random.Random(SEED)
    loads = []
    rows = [[0] * len(lengths) for _ in range((patterns + 2) * shifts)]
    for pattern in range(patterns + 1):
        values = {}
        for chain in sorted(level.chains):
            registers, _ = level.chains[chain]
            for register in registers:
                value = generator.randint(0, 1)
                values[register.name] = value
                rows[pattern * shifts + shifts - register.position][chain] = value ^ register.parity_in
        loads.append(values)
    lines = [format(sum(bit << chain for chain, bit in enumerate(row)), "x") for row in rows]
    return lines, loads, shifts


def simulate(work, files, defines, lines, include, time_limit):
    os.makedirs(work, exist_ok=True)
    stimulus_file = os.path.join(work, "stimulus.hex")
    with open(stimulus_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(work, "capture_dut.svh"), "w") as handle:
        handle.write(include)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write(f"+incdir+{work}\n")
        handle.write("".join(f"+define+{define}\n" for define in defines))
        handle.write("".join(f"{path}\n" for path in files))
    log = os.path.join(work, "sim.log")
    dump = os.path.join(work, "capture.dump")
    for stale in (log, dump):
        if os.path.exists(stale):
            os.remove(stale)
    command = [os.path.join(ROOT, "tools/netlist_sim.sh"), filelist, "capture_tb", log,
               f"+stimulus={stimulus_file}", f"+dump={dump}"]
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
    if "CAPTURE DONE" not in text or not os.path.isfile(dump):
        fail(f"the bench printed no end (log {log})")
    return read_dump(dump)


def read_dump(path):
    probes = {}
    unloads = {}
    edges = {}
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["DONE"]:
                done = True
            elif len(words) == 3 and words[0] in PROBES and words[1].isdigit():
                probes[(words[0], int(words[1]))] = words[2][::-1]
            elif len(words) == 4 and words[0] == "U" and words[1].isdigit() and words[2].isdigit():
                unloads[(int(words[1]), int(words[2]))] = words[3][::-1]
            elif len(words) == 3 and words[0] == "C" and words[1].isdigit() and words[2].isdigit():
                edges[int(words[1])] = int(words[2])
            else:
                fail(f"{path} line {number} is not understood: {line.strip()[:60]!r}")
    if not done:
        fail(f"{path} ends early")
    return probes, unloads, edges


# X CAUSES
def x_cause(level, register):
    """Names where the unknown D of a register comes from, and whether that is an expected cause."""
    prefix = register.path[:-1]
    drivers = level.engine_drivers if prefix else level.drivers
    instance = level.instance(register.path)
    sources = netlist.cone_sources(drivers, instance.pins["D"][0])
    if prefix:
        engine = level.instance(prefix)
        outer = set()
        for kind, item in sources:
            if kind == "port":
                port, _, bit = item.partition("[")
                nets = engine.pins[port]
                index = int(bit[:-1]) if bit else 0
                outer |= netlist.cone_sources(level.drivers, nets[len(nets) - 1 - index])
        sources = {(kind, f"{prefix[0]}/{item}" if isinstance(item, str) else item)
                   for kind, item in sources if kind != "port"} | outer
    macros = sorted(item for kind, item in sources if kind == "macro")
    outside = {name for name, _, _ in level.outside}
    held_outside = sorted(item for kind, item in sources if kind == "register" and item in outside)
    if macros:
        return f"behind the SRAM read port of {macros[0]}", True
    if held_outside:
        return f"from {held_outside[0]}, a register outside the chains", True
    ports = sorted(item for kind, item in sources if kind in ("port", "undriven"))
    return f"of no known cause, with {', '.join(ports[:3]) or 'scan registers alone'} in the cone", False


# VERDICT
def check(level, patterns, loads, probes, unloads, edges):
    problems = []
    wrong_edges = 0
    mismatches = []
    causes = {}
    totals = {"captured": 0, "differs": 0, "held": 0, "reset": 0, "x": 0, "mismatch": 0, "load": 0, "seen": 0}
    reset_totals = {"cleared": 0, "kept": 0, "x": 0, "mismatch": 0, "load": 0}
    registers = level.registers
    seen = set()        # registers at which a scan enable stuck high would show
    clocked = set()
    opened = set()      # gates enabled in at least one capture pattern
    for pattern in range(patterns + 1):
        for kind in "DSQRG" if pattern < patterns else "DSQRGL":
            width = len(level.gates) if kind == "G" else len(registers)
            bits = probes.get((kind, pattern))
            if bits is None or len(bits) != width:
                fail(f"the dump has no {kind} probe of {width} bits for pattern {pattern}")
        wanted = 1 if pattern < patterns else 0
        if edges.get(pattern) != wanted:
            print(f"pattern {pattern}: {edges.get(pattern)} test clock edges at the clock root "
                  f"with scan_en low, expected {wanted}  FAIL")
            wrong_edges += 1
        d, scd, q, reset, gate = (probes[(kind, pattern)] for kind in "DSQRG")
        if pattern == patterns:
            reset = probes[("L", pattern)]
        if pattern < patterns:
            opened |= {index for index, value in enumerate(gate) if value == "1"}
        counts = dict.fromkeys(totals, 0)
        for index, register in enumerate(registers):
            loaded = loads[pattern][register.name]
            if q[index] != str(loaded):
                counts["load"] += 1
                if counts["load"] <= 3:
                    print(f"pattern {pattern}: {register.name} holds {q[index]} after the load, "
                          f"expected {loaded}")
            gate_values = [gate[gate_index] for gate_index in register.gates]
            if reset[index] == "0":
                source, expected = "reset", "0"
            elif reset[index] != "1":
                source, expected = "x", "reset pin unknown"
            elif pattern == patterns:
                source, expected = "held", q[index]
            elif "0" in gate_values:
                source, expected = "held", q[index]
            elif any(value not in "01" for value in gate_values):
                source, expected = "x", "clock gate enable unknown"
            else:
                source, expected = "captured", d[index]
            if expected not in "01":
                counts["x"] += 1
                if source == "captured":
                    cause = x_cause(level, register)
                else:
                    cause = (expected if source == "x" else "loaded value unknown", False)
                causes.setdefault(cause, []).append(register.name)
                continue
            registers_in_chain, inversion = level.chains[register.chain]
            shift = len(registers_in_chain) - register.position
            word = unloads.get((pattern, shift))
            if word is None:
                fail(f"the dump has no unload of pattern {pattern} at shift {shift}")
            observed = word[register.chain]
            wanted_bit = str(int(expected) ^ inversion ^ register.parity_in)
            counts[source] += 1
            if source == "captured":
                clocked.add(index)
            if source == "captured" and d[index] != scd[index]:
                counts["differs"] += 1
                seen.add(index)
            if observed != wanted_bit:
                counts["mismatch"] += 1
                mismatches.append(f"MISMATCH pattern {pattern} chain {register.chain} position "
                                  f"{register.position} {register.name}: unloaded {observed}, "
                                  f"expected {wanted_bit} from {'D' if source == 'captured' else source} "
                                  f"(D {d[index]}, SCD {scd[index]}, loaded {q[index]})")
        if pattern < patterns:
            print(f"pattern {pattern}: {len(registers)} registers, {counts['captured']} captured from D "
                  f"({counts['differs']} unlike SCD), {counts['held']} held by a closed gate, "
                  f"{counts['reset']} cleared by reset, {counts['x']} X, {counts['mismatch']} mismatches")
            for key in totals:
                totals[key] += counts[key]
        else:
            reset_totals = {"cleared": counts["reset"], "kept": counts["held"], "x": counts["x"],
                            "mismatch": counts["mismatch"], "load": counts["load"]}
            print(f"reset pattern: {len(registers)} registers, {counts['reset']} cleared through rst_n, "
                  f"{counts['held']} without a reset kept their load, {counts['x']} X, "
                  f"{counts['mismatch']} mismatches")
        if counts["load"]:
            print(f"pattern {pattern}: {counts['load']} registers hold another value than loaded  FAIL")
            problems.append(f"{counts['load']} registers not holding their load in pattern {pattern}")
    for line in mismatches[:SHOWN]:
        print(line)
    if len(mismatches) > SHOWN:
        print(f"... {len(mismatches) - SHOWN} more mismatches")
    unexplained = 0
    for (cause, explained), names in sorted(causes.items()):
        print(f"X bits: {len(names)} {cause}, {names[0]} first{'' if explained else '  FAIL'}")
        unexplained += 0 if explained else len(names)
    if unexplained:
        problems.append(f"{unexplained} X bits of no known cause")
    if wrong_edges:
        problems.insert(0, f"{wrong_edges} patterns with a wrong count of clock edges")
    if mismatches:
        problems.insert(0, f"{len(mismatches)} mismatches")
    totals["seen"] = len(seen)
    totals["unclocked"] = len(registers) - len(clocked)
    totals["same"] = len(clocked) - len(seen)
    totals["opened"] = opened
    totals["not_seen"] = [(register.name, "gate closed" if index not in clocked else "D equal to SCD")
                          for index, register in enumerate(registers) if index not in seen]
    return problems, totals, reset_totals


# CLOSED GATES
def closed_gates(level, totals):
    """Each gate that no capture pattern enabled, nearest the root first along a register's clock,
    with the registers that it kept from capturing and where its enable comes from."""
    blocked = {}
    together = 0
    for name, reason in totals["not_seen"]:
        if reason != "gate closed":
            continue
        register = level.by_register[name]
        closed = [index for index in register.gates if index not in totals["opened"]]
        if closed:
            blocked.setdefault(closed[-1], []).append(name)
        else:
            together += 1
    rows = []
    for index, names in sorted(blocked.items(), key=lambda item: (-len(item[1]), level.gates[item[0]])):
        rows.append((level.gates[index], len(names), gate_sources(level, level.gates[index])))
    return rows, together


def gate_sources(level, path):
    prefix = path[:-1]
    drivers = level.engine_drivers if prefix else level.drivers
    sources = netlist.cone_sources(drivers, level.instance(path).pins["GATE"][0])
    ports = sorted(item for kind, item in sources if kind in ("port", "undriven"))
    registers = sorted(item for kind, item in sources if kind == "register")
    others = sorted(f"{item[0]}.{item[1]}" if kind == "block" else item
                    for kind, item in sources if kind in ("block", "macro"))
    inside = f"{prefix[0]}/" if prefix else ""
    return [f"{inside}{item}" for item in ports + others + registers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["me_engine", "cepheus_me"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="netlist of the level (build/LEVEL/final.v)")
    parser.add_argument("--engine-netlist", help="engine netlist for the top (build/me_engine/final.v)")
    parser.add_argument("--work", help="folder for the run (build/scan_capture/LEVEL)")
    parser.add_argument("--patterns", type=int, default=PATTERNS)
    parser.add_argument("--no-fill", action="store_true", help="leave the SRAM models unfilled")
    parser.add_argument("--float-input", help="leave this input undriven")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.patterns < 1:
        fail("at least one pattern is needed")

    level_netlist = args.netlist or os.path.join(args.build, args.level, "final.v")
    engine_netlist = args.engine_netlist or os.path.join(args.build, "me_engine", "final.v")
    work = args.work or os.path.join(args.build, "scan_capture", args.level)
    files = kit_files()
    print(f"{args.level}: {level_netlist}")

    began = time.time()
    modules = read_modules(level_netlist)
    if args.level == "cepheus_me":
        engine = read_modules(engine_netlist)
        if "me_engine" not in engine:
            fail(f"{engine_netlist} has no module me_engine")
        modules["me_engine"] = engine["me_engine"]
        files += [engine_netlist]
    if args.level not in modules:
        fail(f"{level_netlist} has no module {args.level}")
    files += [level_netlist]
    level = Level(args.level, modules)
    scan_flops = sum(1 for _, module in level.hierarchy() for instance in module.instances
                     if netlist.SCAN_FLOP.match(instance.master))
    if scan_flops != len(level.registers):
        fail(f"{scan_flops} scan flops, {len(level.registers)} of them on the chains", 1)
    print(f"traced: {len(level.chains)} chains, {len(level.registers)} registers, "
          f"{len(level.gates)} clock gates, {len(level.macros)} SRAMs ({time.time() - began:.0f} s)")
    if level.outside:
        clocks = sorted({f"{clock}{' inverted' if parity else ''}" for _, clock, parity in level.outside})
        print(f"outside the chains: {len(level.outside)} registers ({', '.join(clocks)}), "
              f"{level.outside[0][0]} first")

    ports, draws = input_draws(level.module, args.level, args.patterns, args.float_input)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "inputs.txt"), "w") as handle:
        handle.write("pattern\t" + "\t".join(ports) + "\n")
        for pattern, values in enumerate(draws):
            name = "reset" if pattern == args.patterns else str(pattern)
            handle.write(name + "\t" + "\t".join(values[port] for port in ports) + "\n")
    print(f"inputs: {len(ports)} ports drawn for each pattern from seed {SEED}, "
          f"{', '.join(HANDSHAKES[args.level])} high in {(args.patterns + 1) // 2} of {args.patterns + 1}"
          f"{', ' + args.float_input + ' undriven' if args.float_input else ''}"
          f"{', SRAM models not filled' if args.no_fill else ''}")
    lines, loads, shifts = stimulus(level, args.patterns)
    defines = [f"CHAINS={len(level.chains)}", f"SHIFTS={shifts}", f"PATTERNS={args.patterns}",
               f"REGISTERS={len(level.registers)}", f"GATES={len(level.gates)}", f"SEED={SEED}", "FUNCTIONAL"]
    if args.level == "cepheus_me":
        defines.append("TOP_LEVEL")
    if args.no_fill:
        defines.append("NO_FILL")
    probes, unloads, edges = simulate(work, files + [os.path.join(ROOT, "scripts/scan_shift/capture_tb.sv")],
                                      defines, lines, bench_include(level, ports, draws), args.timeout)

    problems, totals, reset = check(level, args.patterns, loads, probes, unloads, edges)
    bits = len(level.registers) * args.patterns
    print(f"SCAN CAPTURE {args.level}: {args.patterns} patterns of {len(level.registers)} registers, "
          f"{bits} bits, {totals['captured']} captured from D ({totals['differs']} unlike SCD), "
          f"{totals['held']} held by a closed gate, {totals['reset']} cleared by reset, {totals['x']} X, "
          f"{totals['mismatch']} mismatches; "
          f"reset pattern {reset['cleared']} cleared, {reset['kept']} kept, {reset['x']} X, "
          f"{reset['mismatch']} mismatches")
    with open(os.path.join(work, "not_seen.txt"), "w") as handle:
        handle.write("".join(f"{name}\t{reason}\n" for name, reason in totals["not_seen"]))
    rows, together = closed_gates(level, totals)
    with open(os.path.join(work, "closed_gates.txt"), "w") as handle:
        for gate, count, sources in rows:
            handle.write(f"{'/'.join(gate)}\t{count}\t{len(sources)}\t{' '.join(sources)}\n")
    print(f"registers compared with D at least once: {len(level.registers) - totals['unclocked']} of "
          f"{len(level.registers)}; never clocked: {totals['unclocked']}; D always equal to SCD: "
          f"{totals['same']}; a scan enable stuck high would show at {totals['seen']} (list in "
          f"{work}/not_seen.txt)")
    print(f"gates never enabled: {len(level.gates) - len(totals['opened'])} of {len(level.gates)}; "
          f"{len(rows)} of them nearest the root of {totals['unclocked'] - together} never clocked "
          f"registers, and {together} more behind gates never enabled together (list in "
          f"{work}/closed_gates.txt)")
    if problems:
        fail(f"{args.level}, {', '.join(problems)}", 1)
    unknown = totals["x"] + reset["x"]
    print(f"SCAN CAPTURE PASS: {args.level}, {args.patterns} patterns and a reset pattern, "
          f"{len(level.registers)} registers{f', {unknown} X bits of known cause' if unknown else ''} "
          f"({time.time() - began:.0f} s)")


if __name__ == "__main__":
    main()

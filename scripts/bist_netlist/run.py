#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MASTERS = {"256x64": "RM_IHPSG13_1P_256x64_c2_bm_bist", "256x32": "RM_IHPSG13_1P_256x32_c2_bm_bist"}
CORE = "SRAM_1P_behavioral_bm_bist"
CHECKS = {
    "me_engine": ["cleared_by_reset", "known", "done", "length", "no_failure", "held"],
    "cepheus_me": ["idcode_after_reset", "ir_capture", "idcode", "run_capture_before", "run_capture_after",
                   "status_known", "done", "no_failure"] + [f"engine{engine}_length" for engine in range(4)],
}
STUCK_ADDRESS = 0x5A
STUCK_BIT = 3


# Exit 1 is a failed check, exit 2 a check that could not run.
def fail(message, status=2):
    print(f"BIST NETLIST FAIL: {message}")
    sys.exit(status)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# STUCK-BIT MODEL
# A copy of the kit's core model in which one cell of one word always reads 1, and a copy of one
# macro model that uses it. Only that macro's instances get the fault.
def stuck_models(srams, size, work):
    with open(need(f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "kit model")) as handle:
        core = handle.read()
    write = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
    if core.count(write) != 2 or core.count(f"module {CORE} ") + core.count(f"module {CORE}(") != 1:
        fail("the kit's core model is not the one this fault was written for")
    core = core.replace(f"module {CORE}", f"module {CORE}_stuck", 1)
    core = core.replace(write, f"stuck(ADDR_MUX, {write})")
    function = f"""
function [P_DATA_WIDTH-1:0] stuck(input [P_ADDR_WIDTH-1:0] address, input [P_DATA_WIDTH-1:0] word);
   stuck = (address == {STUCK_ADDRESS}) ? word | ({{{{(P_DATA_WIDTH-1){{1'b0}}}}, 1'b1}} << {STUCK_BIT}) : word;
endfunction

endmodule"""
    core = core[:core.rindex("endmodule")] + function + core[core.rindex("endmodule") + len("endmodule"):]
    master = MASTERS[size]
    with open(need(f"{srams}/{master}.v", "kit model")) as handle:
        macro = handle.read()
    if macro.count(f"{CORE} #(") != 2:
        fail(f"the kit's {master} model is not the one this fault was written for")
    macro = macro.replace(f"{CORE} #(", f"{CORE}_stuck #(")
    os.makedirs(work, exist_ok=True)
    core_file = os.path.join(work, f"{CORE}_stuck.v")
    macro_file = os.path.join(work, f"{master}_stuck.v")
    with open(core_file, "w") as handle:
        handle.write(core)
    with open(macro_file, "w") as handle:
        handle.write(macro)
    print(f"stuck bit: word {STUCK_ADDRESS:#04x}, bit {STUCK_BIT} of every {master} reads 1")
    return master, [core_file, macro_file]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["me_engine", "cepheus_me"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="netlist of the level (build/LEVEL/final.v)")
    parser.add_argument("--engine-netlist", help="engine netlist for the top (build/me_engine/final.v)")
    parser.add_argument("--stuck", choices=sorted(MASTERS), help="give this SRAM model a stuck bit")
    parser.add_argument("--work", help="folder for the run (build/bist_netlist/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    build = args.build
    level_netlist = need(args.netlist or os.path.join(build, args.level, "final.v"), "netlist")
    engine_netlist = need(args.engine_netlist or os.path.join(build, "me_engine", "final.v"), "netlist")
    work = args.work or os.path.join(build, "bist_netlist", args.level + (f"_stuck_{args.stuck}" if args.stuck else ""))
    print(f"{args.level}: {level_netlist}")

    # MODELS
    pdk = os.environ.get("PDK_ROOT") or fail("PDK_ROOT is not set")
    cells = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    srams = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    files = [need(f"{cells}/sg13g2_stdcell.v", "kit model"), need(f"{cells}/sg13g2_udp.v", "kit model"),
             need(f"{srams}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "kit model")]
    faulty, fault_files = stuck_models(srams, args.stuck, work) if args.stuck else (None, [])
    for master in MASTERS.values():
        if master != faulty:
            files.append(need(f"{srams}/{master}.v", "kit model"))
    files += fault_files
    files += [engine_netlist, level_netlist] if args.level == "cepheus_me" else [level_netlist]
    files.append(os.path.join(ROOT, "scripts/bist_netlist/bist_tb.sv"))
    defines = ["FUNCTIONAL"] + (["TOP_LEVEL"] if args.level == "cepheus_me" else [])

    # SIMULATION
    os.makedirs(work, exist_ok=True)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("".join(f"+define+{define}\n" for define in defines))
        handle.write("".join(f"{path}\n" for path in files))
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    began = time.time()
    try:
        status = subprocess.run([os.path.join(ROOT, "tools/netlist_sim.sh"), filelist, "bist_tb", log],
                                timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"time-out after {args.timeout} s (log {log})")
    print(f"simulation: {time.time() - began:.0f} s, log {log}")

    # VERDICT
    if not os.path.isfile(log):
        fail(f"the simulator wrote no log (exit {status})")
    with open(log) as handle:
        text = handle.read()
    results = {}
    for match in re.finditer(r"^BIST CHECK (\w+) (ok|FAIL) ?(.*)$", text, re.M):
        results[match.group(1)] = (match.group(2) == "ok", match.group(3))
        print(f"{match.group(1):<20} {match.group(2):<4}  {match.group(3)}")
    for line in re.findall(r"^BIST WINDOW .*$", text, re.M):
        print(line[len("BIST WINDOW "):])
    if status != 0:
        first = next((line for line in text.splitlines() if re.search(r"error|fatal", line, re.I)), f"see {log}")
        fail(f"simulator exit {status}: {first}")
    if not re.search(r"^BIST DONE", text, re.M):
        fail(f"the bench printed no end (log {log})")
    missing = [name for name in CHECKS[args.level] if name not in results]
    if missing:
        fail(f"checks without a result: {', '.join(missing)}")
    failed = [name for name, (good, _) in results.items() if not good]
    if failed:
        fail(f"{args.level}: {', '.join(failed)}", 1)
    print(f"BIST NETLIST PASS: {args.level}, {len(results)} checks")


if __name__ == "__main__":
    main()

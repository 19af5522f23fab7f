# Edge-case bench on the final netlist

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CONFIG = os.path.join(ROOT, "signoff", "dulnain.toml")
BENCH_TOP = "dulnain_edge_tb"
PERIOD_NS = 8.47

# Sign-off's gate-level starts: every flop at one, then three random starts
SEEDS = {
    "ones": ["+verilator+rand+reset+1"],
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
}

CELL_LIBERTY = [
    ("sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
]
SRAM_MODELS = [
    ("sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ("sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    ("sg13g2_sram", "verilog", "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
]
VERILATOR_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-Wno-SPECIFYIGN", "-Wno-ASSIGNIN",
    "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
]

WRITE_NETLIST = """read_db {db}
set block [ord::get_db_block]
if {{[$block getName] ne "dulnain"}} {{ error "the database holds [$block getName], not dulnain" }}
set used {{}}
foreach inst [$block getInsts] {{ dict set used [[$inst getMaster] getName] [$inst getMaster] }}
set physical {{}}
dict for {{name master}} $used {{
  set signals 0
  foreach pin [$master getMTerms] {{
    if {{[$pin getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
  }}
  if {{$signals == 0}} {{ lappend physical $name }}
}}
puts "PHYSICAL_ONLY $physical"
write_verilog -remove_cells $physical {netlist}
"""


def log(message):
    print(f"edge_gatesim: {message}", flush=True)


def kit_file(*parts):
    path = os.path.join(KIT, *parts)
    if not os.path.isfile(path):
        raise RuntimeError(f"no kit file {path}")
    return path


def run(command, timeout, what, cwd=None, log_file=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise RuntimeError(f"{command[0]} is not on the path")
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{what} took over {timeout} s")
    if log_file:
        with open(log_file, "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"{what} failed (exit {result.returncode})")
    return result


def read_bench(config_path):
    """Files and tests of the edge-case bench, as sign-off's configuration lists them."""
    if not os.path.isfile(config_path):
        raise RuntimeError(f"no sign-off configuration {config_path}")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    for bench in config.get("extra_bench", []):
        if bench.get("top") == BENCH_TOP:
            files = [os.path.join(ROOT, name) for name in bench["files"]]
            tests = [argument.split("=", 1)[1] for argument in bench["plusargs"] if argument.startswith("+test=")]
            for path in files:
                if not os.path.isfile(path):
                    raise RuntimeError(f"no bench file {path}")
            if not tests:
                raise RuntimeError(f"no +test= plusargs for {BENCH_TOP} in {config_path}")
            return files, tests
    raise RuntimeError(f"no [[extra_bench]] with top {BENCH_TOP} in {config_path}")


def write_netlist(db, work, timeout):
    if not os.path.isfile(db):
        raise RuntimeError(f"cannot read {db}")
    netlist = os.path.join(work, "final.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(db=os.path.abspath(db), netlist=netlist))
    log(f"writing the netlist of {db}")
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], timeout,
                 "write_verilog", log_file=os.path.join(work, "write_netlist.log"))
    removed = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("PHYSICAL_ONLY")]
    if len(removed) != 1 or not os.path.isfile(netlist):
        raise RuntimeError(f"no netlist written from {db}")
    log(f"netlist {netlist}, without the cells that have no signal pin: {' '.join(removed[0])}")
    return netlist


def tie_output_low(netlist, port):
    """Drive one output pad from a constant 0 instead of its core net."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(sg13g2_IOPadOut\w*\s+\S+\s*\((?:(?!\);).)*?\.pad\(" + re.escape(port) + r"\)(?:(?!\);).)*?\);)",
                         re.DOTALL)
    found = pattern.findall(text)
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} output pads on port {port} in {netlist}")
    tied, count = re.subn(r"\.c2p\([^()]*\)", ".c2p(1'b0)", found[0])
    if count != 1:
        raise RuntimeError(f"no c2p pin on the output pad of {port}")
    with open(netlist, "w") as handle:
        handle.write(text.replace(found[0], tied))
    log(f"output pad of {port} tied low in {netlist}")


def netlist_masters(netlist):
    with open(netlist) as handle:
        text = handle.read()
    body = text.split(");", 1)[1]
    return set(re.findall(r"(?m)^\s*(\w+)\s+\\?\S+\s*\(\s*\.", body))


def cell_models(work, masters, timeout):
    """Functional models of every cell in the netlist, without delays.

    The cells come from the kit's Liberty functions through Yosys. Their flops also act on
    power-on, so that an asynchronous reset held from time 0 acts without an edge. Cells whose
    Liberty function Yosys cannot read (the clock gates' statetable) take the kit's Verilog model.
    """
    liberty_models = os.path.join(work, "cells_liberty.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for parts in CELL_LIBERTY:
            handle.write(f"read_liberty -ignore_miss_func {kit_file(*parts)}\n")
        handle.write(f"write_verilog -noattr {liberty_models}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), script], timeout, "Liberty cell models")
    with open(liberty_models) as handle:
        text = handle.read()

    # Let each flop act once, 1 ps after power-on
    # An edge trigger of its own in every flop would slow Verilator several times over.
    text, flops = re.subn(r"(?m)^(  always @\(posedge CLK, [^)]*\)\n)((?:    .*\n)+)",
                          r"\1\2  initial #0.001\n\2", text)
    if flops == 0:
        raise RuntimeError(f"no flop models in {liberty_models}")
    modelled = set(re.findall(r"(?m)^module (\w+)\(", text))
    with open(liberty_models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)

    # Clock gates from the kit's Verilog, bond pads as bare metal
    kit_cells = kit_file("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
    with open(kit_cells) as handle:
        kit_text = handle.read()
    extra = ["`timescale 1ns/1ps\n", "module bondpad_70x70 (inout pad);\nendmodule\n"]
    from_kit = []
    sram = {os.path.splitext(parts[2])[0] for parts in SRAM_MODELS}
    for master in sorted(masters - modelled - sram - {"bondpad_70x70"}):
        found = re.search(r"(?ms)^module " + re.escape(master) + r"\s*\(.*?^endmodule\n", kit_text)
        if found is None:
            raise RuntimeError(f"no model of cell {master}")
        extra.append(found.group(0))
        from_kit.append(master)
    kit_models = os.path.join(work, "cells_kit.v")
    with open(kit_models, "w") as handle:
        handle.write("".join(extra))
    log(f"cell models: {len(masters & modelled)} from Liberty functions ({flops} flop processes act at power-on), "
        f"{len(from_kit)} from the kit's Verilog ({' '.join(from_kit) or 'none'}), kit SRAM models")
    return [liberty_models, kit_file("sg13g2_stdcell", "verilog", "sg13g2_udp.v"), kit_models] + \
        [kit_file(*parts) for parts in SRAM_MODELS]


def build(work, sources, jobs, timeout):
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator"] + VERILATOR_OPTIONS + ["--build-jobs", str(jobs), "--top-module", BENCH_TOP,
                                                   "--Mdir", obj, "-o", "edge_bench"] + sources
    with open(os.path.join(work, "build.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    log(f"building {BENCH_TOP} on the netlist with Verilator, {jobs} jobs (log {work}/build.log)")
    start = time.time()
    run(command, timeout, "Verilator build", log_file=os.path.join(work, "build.log"))
    binary = os.path.join(obj, "edge_bench")
    if not os.path.isfile(binary):
        raise RuntimeError(f"no simulation binary {binary}")
    log(f"built in {time.time() - start:.0f} s")
    return binary


def run_one(binary, work, test, seed, timeout):
    log_file = os.path.join(work, f"{test}.{seed}.log")
    command = [binary, f"+test={test}", f"+period_ns={PERIOD_NS}", "+gate"] + SEEDS[seed]
    log(f"started {test} {seed}")
    start = time.time()

    # Write the log as the run goes, so that a long run can be followed
    with open(log_file, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
    seconds = time.time() - start
    with open(log_file, errors="replace") as handle:
        output = handle.read().split("\n", 1)[1]

    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    failures = [line.strip() for line in lines if " FAIL " in line]
    if status is None:
        reason = f"time-out after {timeout} s"
    elif status != 0:
        reason = f"exit {status}"
    elif "%Error" in output or "BENCH FAIL" in output:
        reason = "BENCH FAIL"
    elif not lines or lines[-1].strip() != "BENCH PASS":
        reason = "no BENCH PASS line"
    else:
        reason = ""
    return test, seed, reason, failures, seconds, log_file


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("db")
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration that lists the bench")
    parser.add_argument("--work", default="build/checks/edge_gatesim")
    parser.add_argument("--tests", nargs="+", help="tests to run (default: every test of the bench)")
    parser.add_argument("--seeds", nargs="+", choices=sorted(SEEDS), default=list(SEEDS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tie-low", metavar="PORT", help="drive this output pad from a constant 0")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step and each run")
    parser.add_argument("--build-timeout", type=int, default=5400,
                        help="seconds for the Verilator build, whose bench module alone took over 1800 s in run 031")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    files, tests = read_bench(os.path.join(ROOT, args.config))
    log(f"{len(tests)} tests and {len(files)} bench files from {args.config}")
    if args.tests:
        unknown = sorted(set(args.tests) - set(tests))
        if unknown:
            raise RuntimeError(f"not tests of the bench: {' '.join(unknown)}")
        tests = args.tests
    netlist = write_netlist(args.db, work, args.timeout)
    if args.tie_low:
        tie_output_low(netlist, args.tie_low)
    models = cell_models(work, netlist_masters(netlist), args.timeout)
    binary = build(work, models + [netlist] + files, args.jobs, args.build_timeout)

    # Run every test at every start, longest first
    order = sorted(((test, seed) for test in tests for seed in args.seeds),
                   key=lambda pair: (pair[0] != "release", tests.index(pair[0])))
    log(f"running {len(tests)} tests at {len(args.seeds)} starts ({' '.join(args.seeds)}), {args.jobs} at a time")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, work, test, seed, args.timeout) for test, seed in order]
        for future in concurrent.futures.as_completed(futures):
            test, seed, reason, failures, seconds, log_file = future.result()
            results.append((test, seed, reason, failures))
            if reason:
                print(f"FAIL {test} {seed}: {reason} in {seconds:.0f} s, {len(failures)} FAIL lines, log {log_file}",
                      flush=True)
                for line in failures[:6]:
                    print(f"    {line}", flush=True)
            else:
                print(f"PASS {test} {seed} in {seconds:.0f} s", flush=True)

    # Summary by test and start
    failed = [(test, seed) for test, seed, reason, _ in results if reason]
    log(f"{len(results) - len(failed)} of {len(results)} runs passed in {time.time() - started:.0f} s")
    for test in tests:
        row = "  ".join(f"{seed} {'FAIL' if (test, seed) in failed else 'pass'}" for seed in args.seeds)
        log(f"  {test:15} {row}")
    if failed:
        print(f"FAIL {len(failed)} of {len(results)} edge-case runs on the netlist: "
              + ", ".join(f"{test} {seed}" for test, seed in sorted(failed)))
        return 1
    print(f"PASS every edge-case test at every start on the netlist of {args.db}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RuntimeError as error:
        print(f"FAIL {error}")
        sys.exit(1)

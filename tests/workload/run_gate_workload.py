#!/usr/bin/env python3

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "tests" / "scan"))
from shift import CELL_MODELS, simulation_netlist  # noqa: E402

RESULTS = PROJECT / "build" / "{0}" / "results" / "asap7" / "{0}" / "base"
BENCH = PROJECT / "tb" / "callisto_mlg_tb.sv"
PACKAGE = PROJECT / "rtl" / "mlg_pkg.sv"
SRAM_MODEL = PROJECT / "tb" / "models" / "fakeram7_256x34.v"
SCAN_CELLS = PROJECT / "tests" / "scan" / "scan_cells.v"

# Bench lines echoed to the console
QUOTED = ("FIGURE", "BENCH", "slot ")
NOTED = ("rx_clk", "logical lane", "marker spacing", "host lane", "source blocks")


def fail(reason):
    print(f"GATE WORKLOAD FAIL: {reason}")
    sys.exit(1)


def sha1(path):
    return hashlib.sha1(Path(path).read_bytes()).hexdigest()


def module_names(path):
    return re.findall(r"^module\s+(\w+)", Path(path).read_text(), flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="workload run of the top testbench on gate-level netlists")
    parser.add_argument("--top", type=Path, default=Path(str(RESULTS).format("callisto_mlg")) / "1_synth.v",
                        help="netlist of callisto_mlg (default: its synthesized netlist)")
    parser.add_argument("--partition", type=Path, default=Path(str(RESULTS).format("lane_rx")) / "1_synth.v",
                        help="netlist of lane_rx (default: its synthesized netlist)")
    parser.add_argument("--work", type=Path, default=PROJECT / "build" / "workload_gate")
    parser.add_argument("--seed", type=int, default=1, help="Verilator seed for the random start of every flop")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    # INPUTS
    sources = [args.top, args.partition, BENCH, PACKAGE, SRAM_MODEL, SCAN_CELLS] + CELL_MODELS
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")
    if module_names(args.top) != ["callisto_mlg"] or module_names(args.partition) != ["lane_rx"]:
        fail("--top must hold callisto_mlg alone and --partition lane_rx alone")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLISTS
    # Hashes are taken from the copies that are simulated, since the flow may
    # rewrite the originals during the run.
    netlists = []
    for name, path in (("callisto_mlg", args.top), ("lane_rx", args.partition)):
        copy = work / f"{name}.netlist.v"
        copy.write_bytes(Path(path).read_bytes())
        print(f"gate workload: {name} {Path(path).resolve()} sha1 {sha1(copy)}")
        target = work / f"{name}.v"
        simulation_netlist(copy, target)
        netlists.append(target)
    print(f"gate workload: bench {BENCH} sha1 {sha1(BENCH)}")

    # BUILD
    image = work / "obj" / "Vcallisto_mlg_tb"
    image.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--top-module", "callisto_mlg_tb", "-Mdir", str(work / "obj"),
               str(PACKAGE), *map(str, netlists), str(SRAM_MODEL), str(SCAN_CELLS), *map(str, CELL_MODELS),
               str(BENCH)]
    built = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(" ".join(command) + "\n" + built.stdout + built.stderr)
    if built.returncode != 0 or not image.is_file():
        print("\n".join(line for line in built.stderr.splitlines() if "%Error" in line)[:4000])
        fail(f"the bench did not build, see {work / 'build.log'}")
    build_seconds = time.time() - started

    # RUN
    # Every flop starts from a random value, as a netlist has no initial state.
    run = [str(image), "+test=workload", "+period_ns=1", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=args.timeout, cwd=PROJECT)
        text, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, status = f"timeout after {args.timeout} s\n", -1
    (work / "run.log").write_text(" ".join(run) + "\n" + text)
    run_seconds = time.time() - started - build_seconds

    # RESULT
    lines = text.splitlines()
    for line in lines:
        if line.startswith(QUOTED) or any(word in line for word in NOTED):
            print(line)
    print(f"gate workload: {build_seconds:.0f} s to build, {run_seconds:.0f} s to simulate")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    figures = [line for line in lines if line.startswith("FIGURE deskew_gblocks_per_s ")]
    if status != 0:
        fail(f"the simulation ended with status {status}, see {work / 'run.log'}")
    if not figures:
        fail("no throughput figure")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the bench did not pass, see {work / 'run.log'}")
    print("GATE WORKLOAD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

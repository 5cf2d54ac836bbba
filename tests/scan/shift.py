#!/usr/bin/env python3
"""Shift a pseudo-random stream through every scan chain of a stitched level.

Usage:
  tests/scan/shift.py --level lane_rx LANE_RX.odb
  tests/scan/shift.py --level callisto_mlg TOP.odb --partition LANE_RX.odb
  tests/scan/shift.py --level lane_rx LANE_RX.odb --break-si      (fails)

Each database is written out as a netlist, and each chain's length and
inversion count are traced from it with the floorplan check's chain walk.
The netlists run in Verilator, or in Icarus (--simulator icarus, four-state
but about ten times slower at the top), with the platform's combinational
cell models and the scan flop and clock gate models beside this script.
--break-si moves one SI pin, in the middle of the level's longest chain, onto
its flop's D net before the netlist is written. The script exits 1 unless
every chain passes.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = [
    PLATFORM / "verilog" / "stdcell" / name
    for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    )
]
SRAM_MODEL = PROJECT / "tb" / "models" / "fakeram7_256x34.v"
PHYSICAL_CELLS = "TAPCELL* FILLER* DECAP*"

# Every chain is compared over this many bits beyond its own length.
EXTRA_CYCLES = 512

# Verilator has two states, so flops start from random values, and a second
# seed shows any output that still depends on them.
SEEDS = (1, 2)


def export(args):
    """Runs under openroad: trace the chains, optionally break one SI, and write the netlist."""
    import openroad

    sys.path.insert(0, str(PROJECT / "scripts"))
    from check_floorplan import walk_chain

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    limit = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")) + 1

    chains, longest = {}, None
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        bit = int(match.group(1))
        flops, partitions, inverters, fault = walk_chain(block, bit, limit)
        if fault:
            sys.exit(f"shift: {fault}")
        chains[bit] = {
            "flops": len(flops),
            "inverters": inverters,
            "partitions": [[name, int(re.search(r"\d+", pin).group())] for name, pin in partitions],
        }
        if flops and (longest is None or len(flops) > len(longest)):
            longest = flops

    broken = None
    if args.break_si:
        if longest is None:
            sys.exit("shift: no chain of this level has a flop to break")
        flop = longest[len(longest) // 2]
        si = flop.findITerm("SI")
        si.disconnect()
        si.connect(flop.findITerm("D").getNet())
        broken = flop.getName()

    design.evalTclString(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {args.netlist}")
    Path(args.chains).write_text(json.dumps({"design": block.getName(), "chains": chains, "broken": broken},
                                            indent=1))


def run_export(database, netlist, chains, break_si):
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__, "--export",
               "--netlist", str(netlist), "--chains", str(chains), str(database)]
    if break_si:
        command.append("--break-si")
    Path(chains).unlink(missing_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(chains).is_file():
        print(result.stdout + result.stderr)
        sys.exit(f"shift: could not export {database}")
    return json.loads(Path(chains).read_text())


def simulation_netlist(source, target):
    """The platform models exist for RVT only, and the other flavours share their function."""
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", choices=["lane_rx", "callisto_mlg"])
    parser.add_argument("--partition", help="the stitched lane_rx database, for the top")
    parser.add_argument("--break-si", action="store_true", help="break one SI pin, which must fail")
    parser.add_argument("--work", help="run folder (default build/scan/LEVEL)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="icarus is four-state and several times slower")
    parser.add_argument("--export", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--netlist", help=argparse.SUPPRESS)
    parser.add_argument("--chains", help=argparse.SUPPRESS)
    parser.add_argument("database", help="a stitched .odb")
    args = parser.parse_args()
    if args.export:
        export(args)
        return

    if args.level is None:
        sys.exit("shift: --level is required")
    top = args.level == "callisto_mlg"
    if top and not args.partition:
        sys.exit("shift: the top needs --partition with the stitched lane_rx database")
    for path in [args.database] + ([args.partition] if top else []) + CELL_MODELS + ([SRAM_MODEL] if top else []):
        if not Path(path).is_file():
            sys.exit(f"shift: {path} does not exist")
    work = Path(args.work or PROJECT / "build" / "scan" / args.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLISTS AND CHAINS
    sources = [work / f"{args.level}.v"]
    level = run_export(args.database, work / f"{args.level}.raw.v", work / f"{args.level}.json", args.break_si)
    simulation_netlist(work / f"{args.level}.raw.v", sources[0])
    partition = None
    if top:
        sources.append(work / "lane_rx.v")
        partition = run_export(args.partition, work / "lane_rx.raw.v", work / "lane_rx.json", False)
        simulation_netlist(work / "lane_rx.raw.v", sources[1])
        sources.append(SRAM_MODEL)
    if level["design"] != args.level or (partition and partition["design"] != "lane_rx"):
        sys.exit("shift: a database holds another design than its option names")
    if level["broken"]:
        print(f"shift: SI of {level['broken']} moved onto its D net")

    lengths, inverts = {}, {}
    for bit, chain in sorted(level["chains"].items(), key=lambda item: int(item[0])):
        length, inversions = chain["flops"], chain["inverters"]
        for name, pin_bit in chain["partitions"]:
            if partition is None:
                sys.exit(f"shift: chain {bit} passes through {name}, but no partition was given")
            inner = partition["chains"][str(pin_bit)]
            length += inner["flops"]
            inversions += inner["inverters"]
        lengths[int(bit)] = length
        inverts[int(bit)] = (length + inversions) % 2
        print(f"shift: chain {bit}, {length} flops, {'inverting' if inverts[int(bit)] else 'true'}"
              + (f", through {' '.join(name for name, _ in chain['partitions'])}" if chain["partitions"] else ""))
    if sorted(lengths) != list(range(len(lengths))) or min(lengths.values()) == 0:
        sys.exit("shift: the scan bits are not 0 to N-1, or a chain holds no flop")

    # BENCH
    cycles = max(lengths.values()) + EXTRA_CYCLES
    cases = "\n".join(f"      {bit}: return {length};" for bit, length in sorted(lengths.items()))
    inverted = "\n".join(f"      {bit}: return 1'b{value};" for bit, value in sorted(inverts.items()))
    (work / "chains.svh").write_text(f"""// Generated by tests/scan/shift.py from {Path(args.database).name}
localparam int CHAINS = {len(lengths)};
localparam int CYCLES = {cycles};

function automatic int chain_length(input int chain);
  case (chain)
{cases}
    default: return 0;
  endcase
endfunction

function automatic logic chain_invert(input int chain);
  case (chain)
{inverted}
    default: return 1'b0;
  endcase
endfunction
""")

    # SIMULATION
    define = ["-DTOP"] if top else []
    files = [str(HERE / "scan_shift_tb.sv")] + [str(path) for path in sources]
    files += [str(HERE / "scan_cells.v")] + [str(path) for path in CELL_MODELS]
    if args.simulator == "icarus":
        image = work / "scan_shift.vvp"
        compile_command = ["iverilog", "-g2012", "-gno-specify", "-o", str(image), "-s", "scan_shift_tb",
                           "-I", str(work)] + define + files
        runs = [["vvp", "-n", str(image)]]
    else:
        image = work / "verilator" / "Vscan_shift_tb"
        compile_command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
                           "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                           "--top-module", "scan_shift_tb", "-Mdir", str(work / "verilator"),
                           "-I" + str(work)] + define + files
        runs = [[str(image), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] for seed in SEEDS]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join(line for line in compiled.stderr.splitlines() if "error" in line.lower())[:4000])
        sys.exit(f"shift: compilation failed, see {work / 'compile.log'}")
    compile_seconds = time.time() - started

    passed = True
    log = ""
    for command in runs:
        simulated = subprocess.run(command, capture_output=True, text=True)
        log += simulated.stdout + simulated.stderr
        for line in simulated.stdout.splitlines():
            if line.startswith(("scan_shift:", "SCAN SHIFT")):
                print(line)
        passed &= simulated.returncode == 0 and "SCAN SHIFT PASS" in simulated.stdout
    (work / "simulation.log").write_text(log)
    print(f"shift: {args.simulator}, {cycles} cycles, {compile_seconds:.0f} s to export and compile,"
          f" {time.time() - started - compile_seconds:.0f} s to simulate")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

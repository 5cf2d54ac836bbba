#!/usr/bin/env python3
"""Hold a routed level to the targets that signoff does not measure.

Usage:
  scripts/own_checks.py callisto_mlg
  scripts/own_checks.py lane_rx --only gray_bus,clock_insertion
  scripts/own_checks.py lane_rx --stage cts --out /tmp/checks     (clock tree database, estimated parasitics)
  scripts/own_checks.py lane_rx --reuse build/own_checks --gray-spread-ps 10     (judges earlier sessions; fails)
  scripts/own_checks.py lane_rx --only slvt_share --netlist tests/own_checks/slvt_heavy.v     (fails)
  scripts/own_checks.py lane_rx --reuse tests/own_checks/sessions --only clock_insertion,gray_bus     (fails)
  scripts/own_checks.py callisto_mlg --reuse tests/own_checks/sessions --only flat_timing     (fails)
  scripts/own_checks.py lane_rx --only utilization --odb tests/floorplan/lane_rx_bad_sides.def     (fails)

Each key prints one line, PASS or FAIL with its figure, and the script exits 1
when any key fails or cannot be judged.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SESSION_SCRIPT = PROJECT / "flow" / "scripts" / "flat_timing.tcl"
ESTIMATE_SCRIPT = PROJECT / "flow" / "scripts" / "write_estimate.tcl"
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
SESSION_TIMEOUT_S = 4 * 3600

# SPECIFICATION LIMITS
# Insertion and skew per clock in ps (None: no skew limit), the Gray bus
# spread and launch delay in ps, and the SLVT share of cells in percent.
CLOCK_LIMITS = {
    "core_clk": (590.0, 100.0),
    "ctl_clk": (420.0, None),
    "rx_clk": (500.0, 80.0),
}
GRAY_SPREAD_PS = 150.0
GRAY_DELAY_PS = 700.0
SLVT_PCT = 25.0

LEVELS = {
    "lane_rx": {
        "keys": ["clock_insertion", "gray_bus", "slvt_share", "utilization"],
        "clocks": ["core_clk", "rx_clk"],
        "buses": 10,
    },
    "callisto_mlg": {
        "keys": ["flat_timing", "clock_insertion", "gray_bus", "slvt_share", "utilization", "channels"],
        "clocks": ["core_clk", "ctl_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"],
        "buses": 40,
        "sram_clock_pins": 20,
        "dividers": ["u_clock_entry.ctl_divider*/CLK"],
    },
}
STAGES = {"final": "6_final", "cts": "4_cts", "place": "3_place"}
RESET_PORTS = ["core_rst_n", "axi_aresetn", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def summarize(problems):
    text = "; ".join(problems[:6])
    if len(problems) > 6:
        text += f"; and {len(problems) - 6} more"
    return text


class Verdicts:
    def __init__(self):
        self.lines = []

    def add(self, key, ok, figure):
        self.lines.append((key, ok, figure))

    def failed(self):
        return any(not ok for _, ok, _ in self.lines)


TOP_VARIANT = {"variant": "base"}


def results_dir(build, level):
    variant = TOP_VARIANT["variant"] if level == "callisto_mlg" else "base"
    return build / level / "results" / "asap7" / level / variant


def fifo_pointer_bits():
    text = (PROJECT / "rtl" / "lane_rx.sv").read_text()
    match = re.search(r"parameter\s+int\s+FIFO_DEPTH\s*=\s*(\d+)", text)
    if not match:
        raise RuntimeError("rtl/lane_rx.sv gives no FIFO_DEPTH")
    return math.ceil(math.log2(2 * int(match.group(1))))


def orfs(level, work, *targets, variables=None):
    command = ["make", "-j1", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={PROJECT / 'flow' / level / 'config.mk'}", f"WORK_HOME={work}", "NUM_CORES=4"]
    command += [f"{name}={value}" for name, value in (variables or {}).items()]
    return subprocess.run(command + list(targets), cwd=PROJECT, capture_output=True, text=True)


def liberty_files(level, work, corner):
    """The flow's Liberty list for a corner, without the partition's own views."""
    name = f"{corner.upper()}_LIB_FILES"
    result = orfs(level, work, f"print-{name}")
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.MULTILINE)
    if result.returncode or not match:
        raise RuntimeError(f"ORFS gave no {name} for {level}: {result.stderr.strip()[-300:]}")
    files = [path for path in match.group(1).split() if not Path(path).name.startswith("lane_rx_")]
    missing = [path for path in files if not Path(path).is_file()]
    if missing or not files:
        raise RuntimeError(f"Liberty files missing: {missing or name}")
    return files


# INPUTS
# A routed level is read from its final netlist and SPEF. Before routing, a
# netlist and estimated SPEF are written from the stage's database first.
def level_views(level, stage, build, out, corner):
    base = results_dir(build, level)
    if stage == "final":
        netlist, spef = base / "6_final.v", base / "6_final.spef"
    else:
        estimate = out / "estimate" / f"{level}_{stage}"
        netlist, spef = estimate / f"{level}.v", estimate / f"{level}_{corner}.spef"
    for path in (netlist, spef):
        if not path.is_file():
            raise RuntimeError(f"{path} does not exist")
    return netlist, spef


def write_estimate(level, stage, build, out):
    odb = results_dir(build, level) / f"{STAGES[stage]}.odb"
    if not odb.is_file():
        raise RuntimeError(f"{odb} does not exist")
    estimate = out / "estimate" / f"{level}_{stage}"
    estimate.mkdir(parents=True, exist_ok=True)
    for stale in list(estimate.glob("*.v")) + list(estimate.glob("*.spef")):
        stale.unlink()
    result = orfs(level, out / "orfs" / level, "run", variables={
        "RUN_SCRIPT": ESTIMATE_SCRIPT, "RUN_LOG_NAME_STEM": "write_estimate",
        "ESTIMATE_ODB": odb, "ESTIMATE_SPEF": estimate / f"{level}.spef",
        "ESTIMATE_VERILOG": estimate / f"{level}.v"})
    (estimate / "write_estimate.log").write_text(result.stdout + result.stderr)
    if result.returncode or not (estimate / f"{level}.v").is_file():
        raise RuntimeError(f"writing the estimate of {odb} failed, see {estimate / 'write_estimate.log'}")


# SESSIONS
def session_env(args, level, mode, corner, out):
    env = dict(os.environ)
    netlist, spef = level_views(level, args.stage, args.build, out, corner)
    verilog = [netlist]
    spefs = ["-", str(spef)]
    if level == "callisto_mlg":
        partition_netlist, partition_spef = level_views("lane_rx", args.partition_stage, args.build, out, corner)
        verilog = [partition_netlist, netlist]
        for instance in PARTITIONS:
            spefs += [instance, str(partition_spef)]
        env["FLAT_PARTITIONS"] = " ".join(PARTITIONS)
        env["FLAT_PARTITION_SDC"] = str(PROJECT / "constraints" / f"lane_rx.{mode}.sdc")
        env["FLAT_PARTITION_CLOCKS"] = " ".join(f"{instance} rx_clk{index}" for index, instance in enumerate(PARTITIONS))
        env["FLAT_DIVIDERS"] = " ".join(LEVELS[level]["dividers"])
    env.update({
        "FLAT_TOP": level,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_LIBERTY": " ".join(liberty_files(level, out / "orfs" / level, corner)),
        "FLAT_VERILOG": " ".join(str(path) for path in verilog),
        "FLAT_SPEF": " ".join(spefs),
        "FLAT_SDC": str(PROJECT / "constraints" / f"{level}.{mode}.sdc"),
        "FLAT_OUT": str(out / level / f"{mode}_{corner}"),
    })
    return env


def run_session(args, level, mode, corner, out):
    folder = out / level / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.tsv"
    if summary.exists():
        summary.unlink()
    log = folder / "session.log"
    try:
        env = session_env(args, level, mode, corner, out)
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", str(SESSION_SCRIPT)],
                                    cwd=PROJECT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
        if result.returncode:
            return f"{mode} {corner}: sta exited {result.returncode}, see {log}"
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: sta timed out after {SESSION_TIMEOUT_S} s"
    except (RuntimeError, OSError) as error:
        return f"{mode} {corner}: {error}"
    return None


def read_summary(out, level, mode, corner):
    """Rows of a session's summary, or an error when it is missing or cut short."""
    path = out / level / f"{mode}_{corner}" / "summary.tsv"
    if not path.is_file():
        return None, f"{mode} {corner}: no {path}"
    rows = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[-1] != ["done"]:
        return None, f"{mode} {corner}: {path} is cut short"
    return rows, None


def number(text):
    value = float(text)
    if not math.isfinite(value) or abs(value) > 1e9:
        raise ValueError(f"{text} is no timing figure")
    return value


# FLAT TIMING
def judge_flat_timing(args, level, sessions, verdicts):
    worst = {"setup": None, "hold": None}
    crossing = {"setup": None, "hold": None}
    problems = []
    total = {"setup": 0.0, "hold": 0.0}
    print("flat timing (ps)")
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>10} {'failing':>8} {'hold WNS':>10} {'TNS':>10} {'failing':>8}")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            rows, error = sessions[(mode, corner)]
            if error:
                problems.append(error)
                continue
            figures = {}
            crossings = {}
            resets = {}
            for row in rows:
                if row[0] == "timing":
                    figures[(row[1], row[2])] = row[3]
                elif row[0] == "annotation" and row[1] == "unannotated" and int(row[2]):
                    problems.append(f"{mode} {corner}: {row[2]} loaded drivers without parasitics ({row[3]})")
                elif row[0] == "constraints" and int(row[2]) == 0:
                    problems.append(f"{mode} {corner}: no partition crossing exceptions were applied")
                elif row[0] == "crossing":
                    crossings[(row[1], row[2])] = row[3:]
                elif row[0] == "reset":
                    resets[row[1]] = row[2:]
            try:
                values = {key: number(figures[key]) for key in
                          [(check, name) for check in ("setup", "hold") for name in ("wns", "tns")]}
                failing = {check: int(figures[(check, "failing")]) for check in ("setup", "hold")}
            except (KeyError, ValueError) as error:
                problems.append(f"{mode} {corner}: unreadable slack figures ({error})")
                continue
            print(f"  {mode:6} {corner:6} {values[('setup', 'wns')]:>+10.1f} {values[('setup', 'tns')]:>10.1f} "
                  f"{failing['setup']:>8} {values[('hold', 'wns')]:>+10.1f} {values[('hold', 'tns')]:>10.1f} "
                  f"{failing['hold']:>8}")
            if mode == "func" and level == "callisto_mlg":
                for port in RESET_PORTS:
                    found = resets.get(port)
                    if not found or found[0] == "none":
                        problems.append(f"{mode} {corner}: no bounded path from {port}")
                        continue
                    print(f"    reset {port:12} slack {found[0]:>8} ps  to {found[1] if len(found) > 1 else '?'}")
            for check in ("setup", "hold"):
                slack = values[(check, "wns")]
                total[check] += values[(check, "tns")]
                if worst[check] is None or slack < worst[check][0]:
                    worst[check] = (slack, f"{mode} {corner}")
                for instance in PARTITIONS:
                    found = crossings.get((check, instance))
                    if not found or found[0] == "none":
                        problems.append(f"{mode} {corner}: no {check} path crosses {instance}")
                        continue
                    try:
                        slack = number(found[0])
                    except ValueError as error:
                        problems.append(f"{mode} {corner}: {instance} {check} crossing unreadable ({error})")
                        continue
                    if crossing[check] is None or slack < crossing[check][0]:
                        crossing[check] = (slack, f"{instance} {mode} {corner}: {found[1]} to {found[2]}")

    margins = {"setup": args.setup_margin_ps, "hold": args.hold_margin_ps}
    for check in ("hold", "setup"):
        if worst[check] is not None and worst[check][0] < margins[check]:
            problems.insert(0, f"{check} WNS {worst[check][0]:+.1f} ps in {worst[check][1]} "
                            f"(at least {margins[check]:+g} ps)")
    for check in ("setup", "hold"):
        if crossing[check] is not None:
            print(f"  worst {check} path across a partition boundary: {crossing[check][0]:+.1f} ps, {crossing[check][1]}")

    figure = ", ".join(f"{check} WNS {worst[check][0]:+.1f} ps ({worst[check][1]})"
                       for check in ("setup", "hold") if worst[check] is not None)
    figure = f"{figure}, TNS {total['setup']:.1f} / {total['hold']:.1f} ps" if figure else "no figures"
    if crossing["setup"] and crossing["hold"]:
        figure += f", across partitions {crossing['setup'][0]:+.1f} / {crossing['hold'][0]:+.1f} ps"
    if problems:
        figure += "; " + summarize(problems)
    verdicts.add("flat_timing", not problems, figure)


# CLOCK INSERTION AND SKEW
def judge_clocks(args, level, sessions, verdicts):
    limits = {
        "core_clk": (args.core_insertion_ps, args.core_skew_ps),
        "ctl_clk": (args.ctl_insertion_ps, None),
        "rx_clk": (args.rx_insertion_ps, args.rx_skew_ps),
    }
    problems = []
    worst = {}
    print("clock insertion and skew (ps)")
    print("  skew is the larger of the late and the early spread; with OCV is the latest late less the earliest early")
    print(f"  {'clock':9} {'corner':6} {'sinks':>7} {'insertion':>10} {'limit':>6} {'skew':>7} {'limit':>6} "
          f"{'with OCV':>9}  latest sink")
    for corner in ("slow", "fast"):
        rows, error = sessions[("func", corner)]
        if error:
            problems.append(error)
            continue
        clocks = {}
        for row in rows:
            if row[0] == "clock":
                clocks.setdefault(row[1], {})[row[2]] = row[3:]
            elif row[0] == "sinks" and row[1] == "unclocked" and int(row[2]):
                print(f"  note: {row[2]} register clock pins see no clock in functional mode at {corner}")
        for clock in LEVELS[level]["clocks"]:
            insertion_limit, skew_limit = limits[re.sub(r"\d+$", "", clock)]
            found = clocks.get(clock)
            if not found:
                problems.append(f"{clock} reaches no sink at {corner}")
                continue
            try:
                insertion = number(found["insertion"][0])
                skew = max(number(found["skew_late"][0]), number(found["skew_early"][0]))
                skew_ocv = number(found["skew_ocv"][0])
                sinks = int(found["sinks"][0])
            except (KeyError, ValueError, IndexError) as error:
                problems.append(f"{clock} at {corner}: unreadable figures ({error})")
                continue
            print(f"  {clock:9} {corner:6} {sinks:>7} {insertion:>10.1f} {insertion_limit:>6g} {skew:>7.1f} "
                  f"{skew_limit if skew_limit is not None else '-':>6} {skew_ocv:>9.1f}  {found['insertion'][1]}")
            if clock == "core_clk" and LEVELS[level].get("dividers"):
                divider = found.get("divider")
                if not divider:
                    problems.append(f"no figure for the ctl_clk divider's clock pin at {corner}")
                else:
                    try:
                        divider_insertion = number(divider[0])
                    except ValueError as error:
                        problems.append(f"ctl_clk divider at {corner}: unreadable figure ({error})")
                    else:
                        print(f"  {'divider':9} {corner:6} {1:>7} {divider_insertion:>10.1f} "
                              f"{insertion_limit:>6g} {'-':>7} {'-':>6} {'-':>9}  {divider[1]}")
                        if divider_insertion > insertion_limit:
                            problems.append(f"ctl_clk divider clock pin {divider_insertion:.1f} ps at {corner} "
                                            f"(at most {insertion_limit:g})")
            if clock == "core_clk" and "sram_clock_pins" in LEVELS[level]:
                macros = int(found.get("macro_sinks", ["0"])[0])
                if macros != LEVELS[level]["sram_clock_pins"]:
                    problems.append(f"core_clk reaches {macros} SRAM clock pins at {corner}, "
                                    f"{LEVELS[level]['sram_clock_pins']} expected")
            family = re.sub(r"\d+$", "", clock)
            previous = worst.get(family, (None, 0.0, 0.0))
            worst[family] = (insertion_limit, max(previous[1], insertion), max(previous[2], skew))
            if insertion > insertion_limit:
                problems.append(f"{clock} insertion {insertion:.1f} ps at {corner} (at most {insertion_limit:g})")
            if skew_limit is not None and skew > skew_limit:
                problems.append(f"{clock} skew {skew:.1f} ps at {corner} (at most {skew_limit:g})")
    figure = ", ".join(
        f"{family} {values[1]:.1f}" + (f" / {values[2]:.1f}" if limits[family][1] is not None else "") + " ps"
        for family, values in worst.items())
    figure = "worst of both corners, insertion / skew: " + (figure or "no figures")
    if problems:
        figure += "; " + summarize(problems)
    verdicts.add("clock_insertion", not problems, figure)


# GRAY POINTER BUSES
def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=PROJECT, check=True,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=PROJECT,
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return commit + (" with uncommitted changes" if changed else "")


def judge_gray(args, level, sessions, out, verdicts):
    problems = []
    bits_expected = fifo_pointer_bits()
    table = {}
    for corner in ("slow", "fast"):
        rows, error = sessions[("func", corner)]
        if error:
            problems.append(error)
            continue
        buses = [row for row in rows if row[0] == "gray"]
        if len(buses) != LEVELS[level]["buses"]:
            problems.append(f"{len(buses)} buses found at {corner}, {LEVELS[level]['buses']} expected")
        for row in buses:
            bus = row[1]
            if row[2] == "broken":
                problems.append(f"{bus} at {corner}: {row[3]}")
                continue
            try:
                fields = dict(zip(row[2::2], row[3::2]))
                bits = int(fields["bits"])
                spread = number(fields["spread"])
                delay = number(fields["delay"])
            except (KeyError, ValueError) as error:
                problems.append(f"{bus} at {corner}: unreadable figures ({error})")
                continue
            if bits != bits_expected:
                problems.append(f"{bus} has {bits} bits, {bits_expected} expected")
            table.setdefault(bus, {})[corner] = (spread, delay)
            if spread > args.gray_spread_ps:
                problems.append(f"{bus} spread {spread:.1f} ps at {corner} (at most {args.gray_spread_ps:g})")
            if delay > args.gray_delay_ps:
                problems.append(f"{bus} launch to synchronizer {delay:.1f} ps at {corner} "
                                f"(at most {args.gray_delay_ps:g})")

    lines = [f"Gray pointer buses of {level} at the {args.stage} stage, in ps. Generated by scripts/own_checks.py.",
             f"Database of run {args.run or 'unnamed'}, read at commit {source_commit()}.",
             "Spread is bit to bit at the first synchronizer flops, delay is from the pointer register's clock pin.",
             f"Limits: spread at most {args.gray_spread_ps:g}, delay at most {args.gray_delay_ps:g}, "
             "at both corners with extracted parasitics.",
             "",
             f"{'bus':32} {'slow spread':>12} {'slow delay':>11} {'fast spread':>12} {'fast delay':>11}"]
    for bus in sorted(table):
        cells = []
        for corner in ("slow", "fast"):
            spread, delay = table[bus].get(corner, (float("nan"), float("nan")))
            cells += [f"{spread:>12.1f}", f"{delay:>11.1f}"]
        lines.append(f"{bus:32} " + " ".join(cells))
    report = out / level / "gray_bus.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    figure = f"{len(table)} buses"
    for index, name in ((0, "spread"), (1, "launch to synchronizer")):
        values = [(figures[index], bus, corner) for bus, corners in table.items() for corner, figures in corners.items()]
        if values:
            value, bus, corner = max(values)
            figure += f", worst {name} {value:.1f} ps ({bus}, {corner})"
    if problems:
        figure += "; " + summarize(problems)
    verdicts.add("gray_bus", not problems, figure)


# SLVT SHARE
def cell_counts(netlist):
    """Standard cell instances by type in a structural netlist."""
    counts = {}
    module = None
    for line in Path(netlist).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+)", line)
        if match:
            module = match.group(1)
            continue
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if match and module is not None and STD_CELL.search(match.group(1)):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def share(counts):
    total = sum(counts.values())
    slvt = sum(number for cell, number in counts.items() if cell.endswith("_SL"))
    return slvt, total


def judge_slvt(args, level, out, verdicts):
    try:
        if args.netlist:
            netlist = Path(args.netlist)
        elif args.stage == "final":
            netlist = results_dir(args.build, level) / "6_final.v"
        else:
            netlist = out / "estimate" / f"{level}_{args.stage}" / f"{level}.v"
        if not netlist.is_file():
            raise RuntimeError(f"{netlist} does not exist")
        slvt, total = share(cell_counts(netlist))
        if total == 0:
            raise RuntimeError(f"no standard cells in {netlist}")
    except (RuntimeError, OSError) as error:
        verdicts.add("slvt_share", False, str(error))
        return
    percent = 100.0 * slvt / total
    figure = f"{slvt:,} of {total:,} cells are SLVT ({percent:.1f}%, at most {args.slvt_pct:g}%) in {netlist.name}"
    ok = percent <= args.slvt_pct
    if level == "callisto_mlg" and not args.netlist:
        partition = results_dir(args.build, "lane_rx") / "6_final.v"
        if args.partition_stage != "final":
            partition = out / "estimate" / f"lane_rx_{args.partition_stage}" / "lane_rx.v"
        if partition.is_file():
            inner_slvt, inner_total = share(cell_counts(partition))
            block = 100.0 * (slvt + 4 * inner_slvt) / (total + 4 * inner_total)
            figure += f"; with the four partitions {block:.1f}%"
    verdicts.add("slvt_share", ok, figure)


# UTILIZATION AND CHANNELS
# scripts/check_floorplan.py holds both rules. It runs here on the stage's
# database, and only its utilization and channel lines are taken.
def judge_floorplan(args, level, keys, verdicts):
    odb = Path(args.odb) if args.odb else results_dir(args.build, level) / f"{STAGES[args.stage]}.odb"
    wanted = {"utilization": "utilization", "channels": "partition channels"}
    if not odb.is_file():
        for key in keys:
            verdicts.add(key, False, f"{odb} does not exist")
        return
    command = [sys.executable, str(PROJECT / "scripts" / "check_floorplan.py"), "--level", level, str(odb)]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    for key in keys:
        match = re.search(rf"^(PASS|FAIL)\s+{wanted[key]}: (.*)$", result.stdout, re.MULTILINE)
        if not match:
            tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
            verdicts.add(key, False, f"check_floorplan.py gave no {wanted[key]} line: {tail[0]}")
            continue
        verdicts.add(key, match.group(1) == "PASS", f"{match.group(2)} in {odb.name}")


# DRIVER
def tightened(value, limit, name, smaller_is_tighter=True):
    if (value > limit) if smaller_is_tighter else (value < limit):
        raise SystemExit(f"own_checks: {name} {value:g} is looser than the specification's {limit:g}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--only", help="comma-separated keys")
    parser.add_argument("--stage", choices=sorted(STAGES), default="final")
    parser.add_argument("--partition-stage", choices=sorted(STAGES), default="final",
                        help="lane_rx database under the top")
    parser.add_argument("--build", type=Path, default=PROJECT / "build")
    parser.add_argument("--out", type=Path, help="default: BUILD/own_checks")
    parser.add_argument("--reuse", type=Path, help="judge the sessions already in this folder (an earlier OUT)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run", help="name of the run that made the database, for the Gray-bus report")
    parser.add_argument("--variant", choices=["base", "eco", "eco2"], default="base",
                        help="the top's flow variant: the flow's layout or the timing ECO's")
    parser.add_argument("--netlist", help="netlist for slvt_share")
    parser.add_argument("--odb", help="database or DEF for utilization and channels")
    parser.add_argument("--lef", action="append", default=[], help="another LEF for a DEF")
    parser.add_argument("--setup-margin-ps", type=float, default=0.0)
    parser.add_argument("--hold-margin-ps", type=float, default=0.0)
    parser.add_argument("--core-insertion-ps", type=float, default=CLOCK_LIMITS["core_clk"][0])
    parser.add_argument("--core-skew-ps", type=float, default=CLOCK_LIMITS["core_clk"][1])
    parser.add_argument("--ctl-insertion-ps", type=float, default=CLOCK_LIMITS["ctl_clk"][0])
    parser.add_argument("--rx-insertion-ps", type=float, default=CLOCK_LIMITS["rx_clk"][0])
    parser.add_argument("--rx-skew-ps", type=float, default=CLOCK_LIMITS["rx_clk"][1])
    parser.add_argument("--gray-spread-ps", type=float, default=GRAY_SPREAD_PS)
    parser.add_argument("--gray-delay-ps", type=float, default=GRAY_DELAY_PS)
    parser.add_argument("--slvt-pct", type=float, default=SLVT_PCT)
    args = parser.parse_args()
    TOP_VARIANT["variant"] = args.variant

    tightened(args.setup_margin_ps, 0.0, "--setup-margin-ps", smaller_is_tighter=False)
    tightened(args.hold_margin_ps, 0.0, "--hold-margin-ps", smaller_is_tighter=False)
    tightened(args.core_insertion_ps, CLOCK_LIMITS["core_clk"][0], "--core-insertion-ps")
    tightened(args.core_skew_ps, CLOCK_LIMITS["core_clk"][1], "--core-skew-ps")
    tightened(args.ctl_insertion_ps, CLOCK_LIMITS["ctl_clk"][0], "--ctl-insertion-ps")
    tightened(args.rx_insertion_ps, CLOCK_LIMITS["rx_clk"][0], "--rx-insertion-ps")
    tightened(args.rx_skew_ps, CLOCK_LIMITS["rx_clk"][1], "--rx-skew-ps")
    tightened(args.gray_spread_ps, GRAY_SPREAD_PS, "--gray-spread-ps")
    tightened(args.gray_delay_ps, GRAY_DELAY_PS, "--gray-delay-ps")
    tightened(args.slvt_pct, SLVT_PCT, "--slvt-pct")

    level = args.level
    keys = LEVELS[level]["keys"]
    if args.only:
        keys = [key.strip() for key in args.only.split(",") if key.strip()]
        unknown = [key for key in keys if key not in LEVELS[level]["keys"]]
        if unknown:
            raise SystemExit(f"own_checks: {', '.join(unknown)} is not a key of {level}: {LEVELS[level]['keys']}")
    args.build = args.build.resolve()
    out = (args.out or args.build / "own_checks").resolve()
    (out / level).mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()

    # Sessions: every mode for flat timing, the functional mode for clocks
    # and Gray buses.
    wanted = set()
    if "flat_timing" in keys:
        wanted |= {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
    if "clock_insertion" in keys or "gray_bus" in keys:
        wanted |= {("func", corner) for corner in ("slow", "fast")}
    estimate_error = None
    estimates = []
    if not args.reuse and (wanted or "slvt_share" in keys):
        if args.stage != "final":
            estimates.append((level, args.stage))
        if level == "callisto_mlg" and args.partition_stage != "final":
            estimates.append(("lane_rx", args.partition_stage))
    for estimate_level, stage in estimates:
        try:
            write_estimate(estimate_level, stage, args.build, out)
        except RuntimeError as error:
            estimate_error = str(error)

    errors = {}
    if not args.reuse and wanted:
        if estimate_error:
            errors = {session: estimate_error for session in wanted}
        else:
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
                futures = {pool.submit(run_session, args, level, mode, corner, out): (mode, corner)
                           for mode, corner in sorted(wanted)}
                for future in concurrent.futures.as_completed(futures):
                    if future.result():
                        errors[futures[future]] = future.result()
    sessions = {}
    source = args.reuse.resolve() if args.reuse else out
    for session in wanted:
        rows, error = read_summary(source, level, *session)
        sessions[session] = (rows, errors.get(session) or error)

    print(f"own_checks: {level} at the {args.stage} stage, sessions in {source / level}")
    judges = {
        "flat_timing": lambda: judge_flat_timing(args, level, sessions, verdicts),
        "clock_insertion": lambda: judge_clocks(args, level, sessions, verdicts),
        "gray_bus": lambda: judge_gray(args, level, sessions, out, verdicts),
        "slvt_share": lambda: judge_slvt(args, level, source, verdicts),
    }
    for key, judge in judges.items():
        if key not in keys:
            continue
        if key == "slvt_share" and estimate_error:
            verdicts.add(key, False, estimate_error)
            continue
        try:
            judge()
        except (IndexError, KeyError, ValueError, OSError, RuntimeError) as error:
            verdicts.add(key, False, f"cannot be judged: {error!r}")
    floorplan_keys = [key for key in keys if key in ("utilization", "channels")]
    if floorplan_keys:
        judge_floorplan(args, level, floorplan_keys, verdicts)

    print()
    for key, ok, figure in verdicts.lines:
        print(f"{'PASS' if ok else 'FAIL'}  {key:16} {level}: {figure}")
    sys.exit(1 if verdicts.failed() else 0)


if __name__ == "__main__":
    main()

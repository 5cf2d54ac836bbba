#!/usr/bin/env python3
"""Hold a placed level to its floorplan, scan and layer targets.

Usage:
  scripts/check_floorplan.py --level lane_rx build/lane_rx/placed.odb
  scripts/check_floorplan.py --level callisto_mlg build/callisto_mlg/placed.odb
  scripts/check_floorplan.py --level lane_rx tests/floorplan/lane_rx_bad_sides.def      (fails)
  scripts/check_floorplan.py --level callisto_mlg tests/floorplan/callisto_mlg_bad_macros.def   (fails)
  scripts/check_floorplan.py --level lane_rx tests/floorplan/lane_rx_bad_scan.def       (fails)

A DEF is read with the platform's LEFs (and --lef for more). The script runs
itself under 'openroad -python' when started from a plain Python. It prints
one line per rule and exits 1 when any rule fails or cannot be judged. The
scan rule walks the chains, so it needs a database taken after stitching.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PLATFORM_LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram7_256x34.lef",
]

# FLOORPLAN TARGETS
# Pin sides: the first pattern that matches a port names its edge.
LEVELS = {
    "lane_rx": {
        "utilization_pct": (50.0, 68.0),
        "sides": [
            ("rx_*", "south"),
            ("*", "north"),
        ],
    },
    "callisto_mlg": {
        "utilization_pct": (0.0, 75.0),
        "sides": [
            ("rx_*", "south"),
            ("host_*", "north"),
            ("axi_*", "west"),
            ("core_*", "west"),
            ("ctl_phase", "west"),
            ("test_mode", "east"),
            ("scan_*", "east"),
        ],
        "partitions": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
        "partition_channel_um": 12.0,
        "pair_channel_um": 14.0,
        "pair_order": ["D0", "E0", "D1", "E1", "D2", "E2", "D3", "E3", "D4", "E4"],
    },
}

EDGE_TOLERANCE_UM = 1.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1

    def note(self, text):
        print(f"note  {text}")


def make_setting(level, name):
    """A variable from the level's config.mk or the shared settings."""
    for path in (PROJECT / "flow" / level / "config.mk", PROJECT / "flow" / "settings.mk"):
        match = re.search(rf"^export {name}\s*\??=\s*(.*)$", path.read_text(), re.MULTILINE)
        if match:
            return match.group(1).strip()
    return None


def limits(level):
    return tomllib.loads((PROJECT / "signoff" / f"{level}.limits.toml").read_text())


def load(path, extra_lefs):
    import odb

    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        for lef in PLATFORM_LEFS + [Path(lef) for lef in extra_lefs]:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    edge = min(gaps, key=gaps.get)
    return edge if microns(block, gaps[edge]) <= EDGE_TOLERANCE_UM else "inside"


def check_utilization(report, level, block, rule):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not PHYSICAL_CELLS.match(master.getName()):
            cell_area += area
    if core_area <= macro_area:
        report.rule("utilization", False, "the core has no room beside its macros")
        return
    percent = 100.0 * cell_area / (core_area - macro_area)
    low, high = rule
    report.rule("utilization", low <= percent <= high,
                f"{percent:.1f}% of the free core (target {low:g} to {high:g}%)")
    start = make_setting(level, "CORE_UTILIZATION")
    if start is not None:
        report.note(f"the floorplan starts at CORE_UTILIZATION = {start}%")


def check_pin_sides(report, block, sides):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((edge for pattern, edge in sides if fnmatch.fnmatchcase(name, pattern)), None)
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} (unplaced)")
            continue
        edge = edge_of(block, pins[0].getBBox())
        if expected is not None and edge != expected:
            wrong.append(f"{name} on {edge}, wants {expected}")
    report.rule("pin sides", not wrong, f"{len(wrong)} misplaced" + (f": {', '.join(wrong[:8])}" if wrong else ""))


def check_layers(report, level, db, block):
    top_layer = limits(level).get("routing", {}).get("top_layer")
    supply_layer = limits(level).get("routing", {}).get("top_supply_layer")
    setting = make_setting(level, "MAX_ROUTING_LAYER")
    report.rule("routing layer setting", setting == top_layer,
                f"MAX_ROUTING_LAYER = {setting}, the limit is {top_layer}")
    tech = db.getTech()
    top_level = tech.findLayer(top_layer).getRoutingLevel()
    supply_level = tech.findLayer(supply_layer).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        limit = supply_level if bterm.getSigType() in ("POWER", "GROUND") else top_level
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > limit:
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        for shape in odb_wire_layers(wire):
            if shape.getRoutingLevel() > top_level:
                high.append(f"net {net.getName()} on {shape.getName()}")
                break
    report.rule("layers", not high,
                f"signals up to {top_layer}, supplies up to {supply_layer}"
                + (f"; above them: {', '.join(high[:6])}" if high else ""))


def odb_wire_layers(wire):
    import odb

    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
    return layers


# SCAN CHAINS
# Own chains by scan bit and clock domain, as the flow stitches them, and the
# partition chains that the top passes through (scan bit: instance, bit).
CHAINS = {
    "lane_rx": {0: "rx_clk", 1: "core_clk"},
    "callisto_mlg": {8: "core_clk", 9: "core_clk", 10: "ctl_clk"},
}
PASS_THROUGH = {
    "callisto_mlg": {2 * lane + bit: (f"u_lane{lane}", bit) for lane in range(4) for bit in range(2)},
}
FIRST_STAGE = re.compile(r"stages_q\\?\[0\\?\]")
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "HB": "A", "INV": "A"}


def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_root(net):
    """The input port or ctl_clk mux behind a clock net, through gates, buffers and inverters."""
    inversions = 0
    for _ in range(32):
        if net is None:
            return None, "an open clock pin"
        port = next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        if port is not None:
            return port.getName(), inversions
        driver = driver_of(net)
        if driver is None:
            return None, f"undriven net {net.getName()}"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "u_ctl_mux" in inst.getName() and master.startswith("AO22"):
            return "ctl_clk", inversions
        kind = next((prefix for prefix in CLOCK_PASS if master.startswith(prefix)), None)
        if kind is None:
            return None, f"{inst.getName()} ({master})"
        inversions += kind == "INV"
        net = inst.findITerm(CLOCK_PASS[kind]).getNet()
    return None, "a clock path deeper than 32 cells"


def scan_loads(net):
    """SI pins, partition scan_in pins and scan_out ports that a net reaches through buffers and
    inverters, each with the number of inverters on the way."""
    found, seen, nets = [], set(), [(net, 0)]
    while nets:
        current, inversions = nets.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName(), inversions))
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst, inversions))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("partition", (inst.getName(), pin), inversions))
            elif iterm.isInputSignal() and re.match(r"^(BUF|HB|INV)", master.getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    nets.append((output, inversions + master.getName().startswith("INV")))
    return found


def walk_chain(block, bit, limit):
    """Flops of one chain from scan_in[bit], the partition pins that it passes and the inverters
    between flops, or the reason that it breaks."""
    port = block.findBTerm(f"scan_in[{bit}]")
    if port is None or port.getNet() is None:
        return [], [], 0, f"scan_in[{bit}] is missing or open"
    flops, partitions, inverters = [], [], 0
    net, where = port.getNet(), f"scan_in[{bit}]"
    for _ in range(limit):
        loads = scan_loads(net)
        if len(loads) != 1:
            state = "breaks" if not loads else f"forks into {len(loads)}"
            return flops, partitions, inverters, f"chain {bit} {state} after {where}"
        kind, target, inversions = loads[0]
        inverters += inversions
        if kind == "port":
            if target != f"scan_out[{bit}]":
                return flops, partitions, inverters, f"chain {bit} leaves on {target}"
            return flops, partitions, inverters, None
        if kind == "flop":
            flops.append(target)
            net, where = target.findITerm("QN").getNet(), target.getName()
        else:
            name, pin = target
            partitions.append(target)
            out = block.findInst(name).findITerm(pin.replace("scan_in", "scan_out"))
            net, where = out.getNet(), f"{name}/{out.getMTerm().getName()}"
        if net is None:
            return flops, partitions, inverters, f"chain {bit} breaks after {where}"
    return flops, partitions, inverters, f"chain {bit} loops"


def check_scan(report, level, block):
    scan, plain = [], 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            scan.append(inst)
        elif re.match(r"^(DFF|DHL|DLL)", name):
            plain += 1
    report.rule("scan flops", bool(scan) and plain == 0,
                f"{len(scan)} scan flops, {plain} flops or latches without scan")

    own, through = CHAINS[level], PASS_THROUGH.get(level, {})
    ports = sorted(int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)) for bterm in block.getBTerms()
                   if re.fullmatch(r"scan_in\[\d+\]", bterm.getName()))
    report.rule("scan chain count", ports == sorted(list(own) + list(through)),
                f"{len(ports)} scan_in bits, the level has {len(own)} own and {len(through)} partition chains")

    unstitched = [inst.getName() for inst in scan if inst.findITerm("SI").getNet() is not None
                  and inst.findITerm("SI").getNet() == inst.findITerm("D").getNet()]
    if scan and len(unstitched) == len(scan):
        report.rule("scan chains", False, "every SI pin still takes its own flop's D net: the database is not stitched")
        return

    seen, problems, lengths = {}, [], []
    if unstitched:
        problems.append(f"{len(unstitched)} SI pins take their own D net (first {unstitched[0]})")
    for bit in sorted(own):
        flops, partitions, _, fault = walk_chain(block, bit, len(scan) + 1)
        if fault:
            problems.append(fault)
        if partitions:
            problems.append(f"chain {bit} runs through {partitions[0][0]}")
        roots = {}
        for inst in flops:
            seen.setdefault(inst.getName(), []).append(bit)
            root, inversions = clock_root(inst.findITerm("CLK").getNet())
            key = root if root is not None and inversions % 2 == 0 else "unclassified"
            roots[key] = roots.get(key, 0) + 1
        wrong = {root: count for root, count in roots.items() if root != own[bit]}
        if wrong:
            problems.append(f"chain {bit} holds flops of {wrong}, not only {own[bit]}")
        if flops and FIRST_STAGE.search(flops[-1].getName()):
            problems.append(f"chain {bit} ends on synchronizer stage {flops[-1].getName()}")
        lengths.append(f"{bit}:{len(flops)}")
    for bit, (instance, pin_bit) in sorted(through.items()):
        flops, partitions, _, fault = walk_chain(block, bit, len(scan) + 1)
        if fault:
            problems.append(fault)
        elif flops or partitions != [(instance, f"scan_in[{pin_bit}]")]:
            problems.append(f"chain {bit} should pass through {instance} bit {pin_bit} alone")
        lengths.append(f"{bit}:{instance}")

    missing = [inst.getName() for inst in scan if inst.getName() not in seen]
    twice = [name for name, bits in seen.items() if len(bits) > 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain (first {missing[0]})")
    if twice:
        problems.append(f"{len(twice)} flops on several chains (first {twice[0]})")
    report.rule("scan chains", not problems,
                f"lengths {' '.join(lengths)}" + (f"; {'; '.join(problems[:6])}" if problems else ""))


def macro_box(block, inst):
    box = inst.getBBox()
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_partitions(report, block, rule):
    core = block.getCoreArea()
    core_south = microns(block, core.yMin())
    boxes = []
    for name in rule["partitions"]:
        inst = block.findInst(name)
        if inst is None:
            report.rule("partitions", False, f"{name} is missing")
            return
        boxes.append((name, inst, macro_box(block, inst)))
    west_to_east = [name for name, _, box in sorted(boxes, key=lambda item: item[2][0])]
    report.rule("partition order", west_to_east == rule["partitions"], " ".join(west_to_east))
    height = max(box[3] - box[1] for _, _, box in boxes)
    south = all(box[1] - core_south < height / 2 for _, _, box in boxes)
    report.rule("partitions on the south edge", south,
                ", ".join(f"{name} at y {box[1]:.1f}" for name, _, box in boxes))
    upright = [name for name, inst, _ in boxes if inst.getOrient() not in ("R0", "MY")]
    report.rule("partition orientation", not upright, "north pins face north" if not upright else f"turned: {upright}")
    ordered = sorted(boxes, key=lambda item: item[2][0])
    channels = [ordered[i + 1][2][0] - ordered[i][2][2] for i in range(len(ordered) - 1)]
    widest = max(channels) if channels else 0.0
    report.rule("partition channels", all(0 <= width <= rule["partition_channel_um"] for width in channels),
                " ".join(f"{width:.1f}" for width in channels) + f" um (at most {rule['partition_channel_um']:g})")
    return widest


def pair_key(name):
    """D<k> for deskew bank k, E<e> for elastic pair e, from the wrapper's instance name."""
    for pattern, kind in ((r"g_bank\\?\[(\d+)\\?\]", "D"), (r"g_pair\\?\[(\d+)\\?\]", "E")):
        match = re.search(pattern, name)
        if match:
            return f"{kind}{match.group(1)}"
    return None


def blocked(block, x_low, x_high, y_low, y_high):
    dbu = block.getDbUnitsPerMicron()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if (box.xMin() <= x_low * dbu + 1 and box.xMax() >= x_high * dbu - 1
                and box.yMin() <= y_low * dbu + 1 and box.yMax() >= y_high * dbu - 1):
            return True
    return False


def check_macros(report, block, rule):
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    pairs = {}
    for inst in srams:
        key = pair_key(inst.getName())
        if key is None:
            report.rule("macro pairs", False, f"{inst.getName()} belongs to no deskew bank or elastic pair")
            return
        pairs.setdefault(key, []).append(inst)
    incomplete = [key for key, members in pairs.items() if len(members) != 2]
    report.rule("macro pairs", len(pairs) == len(rule["pair_order"]) and not incomplete,
                f"{len(srams)} macros in {len(pairs)} pairs" + (f", incomplete: {incomplete}" if incomplete else ""))
    if incomplete or not pairs:
        return

    order = sorted(pairs, key=lambda key: min(macro_box(block, inst)[0] for inst in pairs[key]))
    report.rule("macro row order", order == rule["pair_order"], " ".join(order))

    facing, narrow = [], []
    for key in order:
        west, east = sorted(pairs[key], key=lambda inst: macro_box(block, inst)[0])
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            facing.append(f"{key} {west.getOrient()}/{east.getOrient()}")
        gap = macro_box(block, east)[0] - macro_box(block, west)[2]
        if gap < rule["pair_channel_um"]:
            narrow.append(f"{key} {gap:.1f} um")
    report.rule("macro orientation", not facing,
                "each pair faces its pins into its channel (MY west, R0 east)"
                + (f"; wrong: {', '.join(facing)}" if facing else ""))
    report.rule("pair channels", not narrow,
                f"at least {rule['pair_channel_um']:g} um" + (f"; narrow: {', '.join(narrow)}" if narrow else ""))

    boxes = sorted((macro_box(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda box: box[0])
    open_gaps = []
    for left in boxes:
        right = min((box for box in boxes if box[0] >= left[2] and min(left[3], box[3]) > max(left[1], box[1])),
                    key=lambda box: box[0], default=None)
        if right is None:
            continue
        gap = right[0] - left[2]
        y_low, y_high = max(left[1], right[1]), min(left[3], right[3])
        if 0 < gap < rule["pair_channel_um"] and not blocked(block, left[2], right[0], y_low, y_high):
            open_gaps.append(f"{gap:.1f} um at x {left[2]:.1f}")
    report.rule("keep-outs", not open_gaps,
                f"every gap under {rule['pair_channel_um']:g} um between macros is blocked"
                + (f"; open: {', '.join(open_gaps)}" if open_gaps else ""))


def check(args):
    path = Path(args.database)
    if not path.is_file():
        print(f"FAIL  input: {path} does not exist")
        return 1
    rule = LEVELS[args.level]
    db, block = load(path, args.lef)
    report = Report()
    print(f"check_floorplan: {args.level} from {path}")
    check_utilization(report, args.level, block, rule["utilization_pct"])
    check_pin_sides(report, block, rule["sides"])
    check_layers(report, args.level, db, block)
    check_scan(report, args.level, block)
    if "partitions" in rule:
        check_partitions(report, block, rule)
        check_macros(report, block, rule)
    print(f"check_floorplan: {report.failed} rules failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="another LEF for a DEF input")
    parser.add_argument("database", help="a placed .odb, or a .def")
    args = parser.parse_args()

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)
    sys.exit(check(args))


if __name__ == "__main__":
    main()

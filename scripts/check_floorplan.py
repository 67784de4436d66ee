#!/usr/bin/env python3
"""Floorplan and scan targets of a placed slice.

Run inside OpenROAD:
  openroad -python -no_init -exit scripts/check_floorplan.py --odb PLACED.odb --config flow/rcn_slice/config.mk
  openroad -python -no_init -exit scripts/check_floorplan.py --def LAYOUT.def --config CONFIG.mk
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

import odb
from openroad import Design, Tech

TARGETS = {
    "rcn_slice": {
        "settings": {
            "MAX_ROUTING_LAYER": "M5",
            "CORE_UTILIZATION_TARGET": "45",
            "MACRO_PIN_KEEPOUT": "10",
            "MACRO_SIDE_KEEPOUT": "2",
            "SCAN_CHAINS": "4",
        },
        "utilization_pct": 45.0,
        "utilization_tolerance_pct": 2.0,
        "max_aspect": 1.05,
        "banks": {"master": "fakeram7_64x256", "places": [("west", "MY"), ("west", "MY"), ("east", "R0"), ("east", "R0")]},
        "tags": {"master": "fakeregfile_64x64", "count": 3},
        "pin_keepout_um": 10.0,
        "side_keepout_um": 2.0,
        "north_ports": ["ingress_*"],
        "clock_port": "clk",
        "clock_offset_um": 5.0,
        "scan": {"chains": 4, "in": "scan_in", "out": "scan_out", "enable": "scan_en", "spares": "spare_*"},
        "top_layer": "M5",
        "supply_layer": "M5",
    },
}

FLUSH_TOLERANCE_UM = 0.05
# repair buffers of the macro's own nets are legalized into the pin-side band, which ignores a soft blockage;
# a tenth of the band leaves room for about five hold buffers on each macro input
MAX_BAND_USE = 0.10
KEEP = []


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def platform_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tech = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    return [tech] + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))) + [
        os.path.join(lef_dir, "fakeram7_64x256.lef"),
        os.path.join(lef_dir, "fakeregfile_64x64.lef"),
    ]


def load_block(args):
    if args.def_file:
        tech = Tech()
        for lef in args.lef or platform_lefs():
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(args.def_file)
        # the block lives only as long as its design
        KEEP.extend([tech, design])
        return design.getBlock()
    return read_odb(args.odb)


def read_odb(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    KEEP.append(db)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_buffer(master):
    inputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND") and m.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and master.findMTerm("CLK") is None and not master.isBlock()


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def signal_iterm(inst, direction):
    return [it for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND") and it.getIoType() == direction]


def driver_chain_root(net, through_clock_gates=False, depth=0):
    """The input port that drives a net through buffers, inverters and optionally clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_buffer(master):
            return driver_chain_root(signal_iterm(inst, "INPUT")[0].getNet(), through_clock_gates, depth + 1)
        gate_clock = inst.findITerm("CLK")
        if through_clock_gates and gate_clock is not None and inst.findITerm("GCLK") is not None:
            return driver_chain_root(gate_clock.getNet(), through_clock_gates, depth + 1)
        return f"{inst.getName()}/{iterm.getMTerm().getName()}"
    return None


def scan_loads(net, depth=0):
    """Scan flops whose SI is reached from a net through buffers and inverters."""
    found = []
    if net is None or depth > 64:
        return found
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if is_scan_flop(master) and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif is_buffer(master):
            found.extend(scan_loads(signal_iterm(inst, "OUTPUT")[0].getNet(), depth + 1))
    return found


def reaches_port(net, port, depth=0):
    if net is None or depth > 64:
        return False
    if any(b.getName() == port for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()) and reaches_port(signal_iterm(inst, "OUTPUT")[0].getNet(), port, depth + 1):
            return True
    return False


def master_pin_edge(master):
    counts = {"left": 0, "right": 0, "bottom": 0, "top": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                counts["left"] += box.xMin() == 0
                counts["right"] += box.xMax() == master.getWidth()
                counts["bottom"] += box.yMin() == 0
                counts["top"] += box.yMax() == master.getHeight()
    return max(counts, key=counts.get)


def pin_side(inst):
    edge = master_pin_edge(inst.getMaster())
    orient = inst.getOrient()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    return {
        "left": "east" if flip_x else "west",
        "right": "west" if flip_x else "east",
        "bottom": "north" if flip_y else "south",
        "top": "south" if flip_y else "north",
    }[edge]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(report, targets, settings):
    for name, value in targets["settings"].items():
        report.item(settings.get(name) == value, f"settings:{name}", f"{settings.get(name)} (target {value})")


def check_outline(report, targets, block, floorplan_block):
    core = floorplan_block.getCoreArea()
    width = microns(floorplan_block, core.dx())
    height = microns(floorplan_block, core.dy())
    aspect = max(width, height) / min(width, height)
    report.item(aspect <= targets["max_aspect"], "outline:aspect", f"core {width:.2f} x {height:.2f} um, ratio {aspect:.3f}")

    area = 0.0
    for inst in floorplan_block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE":
            area += microns(floorplan_block, master.getWidth()) * microns(floorplan_block, master.getHeight())
    utilization = 100.0 * area / (width * height)
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    report.item(abs(utilization - target) <= tolerance, "outline:utilization",
                f"{utilization:.1f}% of the core at floorplan (target {target}% +- {tolerance})")


def check_macros(report, targets, block):
    core = block.getCoreArea()
    core_box = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    center_x = (core_box[0] + core_box[2]) / 2
    center_y = (core_box[1] + core_box[3]) / 2
    tolerance = FLUSH_TOLERANCE_UM * block.getDbUnitsPerMicron()
    dbu = block.getDbUnitsPerMicron()

    banks = sorted((i for i in block.getInsts() if i.getMaster().getName() == targets["banks"]["master"]),
                   key=lambda i: i.getName())
    places = targets["banks"]["places"]
    report.item(len(banks) == len(places), "macros:banks", f"{len(banks)} found, {len(places)} expected")
    for inst, (edge, orient) in zip(banks, places):
        box = inst.getBBox()
        if edge == "west":
            flush = abs(box.xMin() - core_box[0]) <= tolerance
            facing = "east"
        else:
            flush = abs(box.xMax() - core_box[2]) <= tolerance
            facing = "west"
        report.item(inst.getOrient() == orient, f"macros:orientation:{inst.getName()}",
                    f"{inst.getOrient()} (target {orient})")
        report.item(flush, f"macros:edge:{inst.getName()}",
                    f"x {microns(block, box.xMin()):.3f} to {microns(block, box.xMax()):.3f} um, flush with the {edge} core edge")
        report.item(pin_side(inst) == facing, f"macros:pins:{inst.getName()}", f"pins face {pin_side(inst)} (target {facing})")

    tags = [i for i in block.getInsts() if i.getMaster().getName() == targets["tags"]["master"]]
    report.item(len(tags) == targets["tags"]["count"], "macros:tags", f"{len(tags)} found, {targets['tags']['count']} expected")
    quarter = (core_box[2] - core_box[0]) / 4
    for inst in tags:
        box = inst.getBBox()
        north = box.yMin() >= center_y
        central = box.xMin() >= core_box[0] + quarter and box.xMax() <= core_box[2] - quarter
        report.item(north and central, f"macros:place:{inst.getName()}",
                    f"at ({microns(block, box.xMin()):.2f}, {microns(block, box.yMin()):.2f}) um, "
                    "north of the centre in the middle half")
        mid = (box.xMin() + box.xMax()) / 2
        facing = "east" if mid < center_x else "west"
        report.item(pin_side(inst) == facing, f"macros:pins:{inst.getName()}", f"pins face {pin_side(inst)} (target {facing})")

    pin_keepout = targets["pin_keepout_um"] * dbu
    side_keepout = targets["side_keepout_um"] * dbu
    rows = [r.getBBox() for r in block.getRows()]
    blockages = [b for b in block.getBlockages() if b.isSoft()]
    for inst in banks + tags:
        box = inst.getBBox()
        side = pin_side(inst)
        halo = inst.getHalo()
        if halo is None:
            report.item(False, f"keepout:halo:{inst.getName()}", "no halo")
        else:
            found = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
            report.item(all(v == side_keepout for v in found), f"keepout:halo:{inst.getName()}",
                        " ".join(f"{microns(block, v):g}" for v in found) + f" um (target {targets['side_keepout_um']:g})")
        ring = [box.xMin() - side_keepout + 1, box.yMin() - side_keepout + 1,
                box.xMax() + side_keepout - 1, box.yMax() + side_keepout - 1]
        cut = not any(overlaps(ring, [r.xMin(), r.yMin(), r.xMax(), r.yMax()]) for r in rows)
        report.item(cut, f"keepout:rows:{inst.getName()}", f"no row within {targets['side_keepout_um']:g} um")
        band = {
            "east": [box.xMax() + side_keepout, box.yMin(), box.xMax() + pin_keepout, box.yMax()],
            "west": [box.xMin() - pin_keepout, box.yMin(), box.xMin() - side_keepout, box.yMax()],
            "north": [box.xMin(), box.yMax() + side_keepout, box.xMax(), box.yMax() + pin_keepout],
            "south": [box.xMin(), box.yMin() - pin_keepout, box.xMax(), box.yMin() - side_keepout],
        }[side]
        covering = [b for b in blockages if b.getBBox().xMin() <= band[0] and b.getBBox().yMin() <= band[1]
                    and b.getBBox().xMax() >= band[2] and b.getBBox().yMax() >= band[3]]
        used = cell_area_in(block, band)
        band_area = microns(block, band[2] - band[0]) * microns(block, band[3] - band[1])
        report.item(bool(covering) and used <= MAX_BAND_USE * band_area, f"keepout:pin_side:{inst.getName()}",
                    f"soft blockage over the {side} band {'found' if covering else 'missing'}, "
                    f"{100 * used / band_area:.1f}% of it holds cells (at most {100 * MAX_BAND_USE:g}%)")


def cell_area_in(block, box):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        bbox = inst.getBBox()
        x = (bbox.xMin() + bbox.xMax()) / 2
        y = (bbox.yMin() + bbox.yMax()) / 2
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return area


def check_pins(report, targets, block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    top_layer = block.getTech().findLayer(targets["top_layer"])
    supply_layer = targets["supply_layer"]
    wrong = []
    unplaced = []
    high = []
    supply_layers = set()
    clock = None
    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        box = boxes[0]
        if box.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel():
            high.append(bterm.getName())
        if box.yMax() >= die.yMax():
            edge = "north"
        elif box.yMin() <= die.yMin():
            edge = "south"
        else:
            edge = "east or west"
        north = any(fnmatch.fnmatchcase(bterm.getName(), p) for p in targets["north_ports"])
        if edge != ("north" if north else "south"):
            wrong.append(f"{bterm.getName()} ({edge})")
        if bterm.getName() == targets["clock_port"]:
            clock = (box.xMin() + box.xMax()) / 2 - middle, edge
    report.item(not unplaced, "pins:placed", f"{len(unplaced)} unplaced" + (f": {unplaced[:5]}" if unplaced else ""))
    report.item(not wrong, "pins:sides", "ingress north, the rest south" + (f"; wrong: {wrong[:8]}" if wrong else ""))
    report.item(not high, "pins:layers", f"none above {targets['top_layer']}" + (f"; above: {high[:5]}" if high else ""))
    report.item(supply_layers == {supply_layer}, "pins:supply", f"supply pins on {sorted(supply_layers)} (target {supply_layer})")
    if clock is None:
        report.item(False, "pins:clock", f"no {targets['clock_port']} pin")
    else:
        offset = microns(block, abs(clock[0]))
        report.item(clock[1] == "south" and offset <= targets["clock_offset_um"], "pins:clock",
                    f"{clock[1]} edge, {offset:.2f} um from the middle")


def check_scan(report, targets, block):
    scan = targets["scan"]
    flops = [i for i in block.getInsts()
             if is_scan_flop(i.getMaster()) and not fnmatch.fnmatchcase(i.getName(), scan["spares"])]
    report.item(bool(flops), "scan:flops", f"{len(flops)} scan flops")
    on_chain = set()
    lengths = []
    for index in range(scan["chains"]):
        port_in = block.findBTerm(f"{scan['in']}[{index}]")
        port_out = f"{scan['out']}[{index}]"
        if port_in is None or block.findBTerm(port_out) is None:
            report.item(False, f"scan:chain{index}", "port missing")
            continue
        net = port_in.getNet()
        chain = []
        problem = None
        while True:
            loads = scan_loads(net)
            if reaches_port(net, port_out) and not loads:
                break
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {chain[-1].getName() if chain else port_in.getName()}"
                break
            inst = loads[0]
            if inst.getName() in on_chain:
                problem = f"{inst.getName()} is on a chain already"
                break
            on_chain.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        roots = {driver_chain_root(i.findITerm("CLK").getNet(), True) for i in chain}
        if problem is None and len(roots) > 1:
            problem = f"clocks mixed: {sorted(map(str, roots))}"
        report.item(problem is None and bool(chain), f"scan:chain{index}",
                    f"{len(chain)} registers from {port_in.getName()} to {port_out}" + (f"; {problem}" if problem else ""))
        lengths.append(len(chain))

    off_chain = [i.getName() for i in flops if i.getName() not in on_chain]
    report.item(not off_chain, "scan:coverage", f"{len(flops) - len(off_chain)} of {len(flops)} scan flops on a chain"
                + (f"; first off chain: {off_chain[:3]}" if off_chain else ""))
    enable = [i.getName() for i in flops
              if driver_chain_root(i.findITerm("SE").getNet()) != scan["enable"]]
    report.item(not enable, "scan:enable", f"SE of every scan flop from {scan['enable']}"
                + (f"; {len(enable)} not, first {enable[:3]}" if enable else ""))
    if lengths:
        report.item(max(lengths) - min(lengths) <= max(2, max(lengths) // 20), "scan:balance",
                    f"chain lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--floorplan", help="database at floorplan, for utilization; default: 2_floorplan.odb beside --odb")
    parser.add_argument("--lef", action="append", help="LEF files for --def, technology first")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    report = Report()
    block = load_block(args)
    name = block.getName()
    if name not in TARGETS:
        report.item(False, "design", f"no targets for {name}")
    else:
        targets = TARGETS[name]
        floorplan_block = block
        if args.odb:
            floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
            floorplan_block = read_odb(floorplan_path)
        check_settings(report, targets, read_settings(args.config))
        check_outline(report, targets, block, floorplan_block)
        check_macros(report, targets, block)
        check_pins(report, targets, block)
        check_scan(report, targets, block)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()

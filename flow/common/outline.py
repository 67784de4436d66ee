"""Derive a block's die and core outline from its synthesized netlist."""

import math
import os
import re

import odb


def scan_twin(master_name, masters):
    """The scan flop that replaces a plain flop, or None."""
    match = re.match(r"DFFHQNx(\d)(_ASAP7_75t_\w+)$", master_name)
    if not match:
        return None
    twin = masters.get(f"SDFHx{match.group(1)}{match.group(2)}")
    if twin is None:
        raise SystemExit(f"outline: no scan twin for {master_name}")
    return twin


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    synth_odb = os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb")
    outline_mk = os.environ["OUTLINE_FILE"]
    target = float(os.environ["CORE_UTILIZATION_TARGET"]) / 100.0
    margin = float(os.environ["OUTLINE_MARGIN"])
    grid_x, grid_y = (float(v) for v in os.environ["OUTLINE_GRID"].split())
    removes_buffers = os.environ.get("REMOVE_ABC_BUFFERS", "0") == "1"
    min_core = [float(v) for v in os.environ.get("OUTLINE_MIN_CORE", "0 0").split()]

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    def area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    cell_area = 0.0
    scan_growth = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master)
            macros += 1
            continue
        # the floorplan step removes synthesis buffers, and the placer adds its own later
        if removes_buffers and master.getName().startswith("BUF"):
            continue
        cells += 1
        cell_area += area(master)
        twin = scan_twin(master.getName(), masters)
        if twin is not None:
            scan_growth += area(twin) - area(master)

    total = cell_area + scan_growth + macro_area
    side = math.sqrt(total / target)
    width = snap_up(max(side, min_core[0]), grid_x)
    height = snap_up(max(side, min_core[1]), grid_y)
    utilization = 100.0 * total / (width * height)

    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    text = " ".join(f"{v:.3f}" for v in die)
    core_text = " ".join(f"{v:.3f}" for v in core)

    with open(outline_mk, "w") as out:
        out.write(f"# {block.getName()}: {cells} cells {cell_area:.1f} um2, "
                  f"scan +{scan_growth:.1f} um2, {macros} macros {macro_area:.1f} um2\n")
        out.write(f"# core {width:.2f} x {height:.2f} um at {utilization:.1f}% "
                  f"(target {100 * target:.0f}%, square side {side:.2f} um)\n")
        out.write(f"export DIE_AREA = {text}\n")
        out.write(f"export CORE_AREA = {core_text}\n")

    print(f"outline: {cells} cells {cell_area:.1f} um2 + scan {scan_growth:.1f} um2 "
          f"+ {macros} macros {macro_area:.1f} um2 = {total:.1f} um2")
    print(f"outline: core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%, "
          f"die {die[2]:.2f} x {die[3]:.2f} um")


main()

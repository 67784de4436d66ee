#!/usr/bin/env python3
"""Threshold-voltage share, utilization and cell counts of a placed level.

Run inside OpenROAD:
  openroad -python -no_init -exit scripts/cell_stats.py --odb 6_final.odb --report cells.txt
  openroad -python -no_init -exit scripts/cell_stats.py --odb TOP.odb --block rcn_slice=SLICE_cells.txt
"""

import argparse
import os
import re
import sys

import odb

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
# filler and decap cells only fill the rows, so they count neither as cells nor toward utilization
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


def kind_of(instance, master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.getType() != "CORE" or FILL_PATTERN.match(name) or name.startswith("TAPCELL"):
        return "physical"
    if instance.getName().startswith("spare_"):
        return "spare"
    prefixes = [
        ("SDF", "scan_flop"),
        ("DFF", "flop"),
        ("DHL", "latch"),
        ("DLL", "latch"),
        ("ICG", "clock_gate"),
        ("BUF", "buffer"),
        ("HB", "buffer"),
        ("INV", "inverter"),
        ("CKINV", "inverter"),
        ("TIE", "tie"),
    ]
    for prefix, kind in prefixes:
        if name.startswith(prefix):
            if kind in ("buffer", "inverter") and instance.getName().startswith(("clkbuf", "clkload", "clkinv")):
                return "clock_" + kind
            return kind
    return "logic"


def read_block_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(level|standard_cells|vt_SL)\s+(\S+)$", line.strip())
            if match:
                counts[match.group(1)] = match.group(2)
    missing = {"level", "standard_cells", "vt_SL"} - counts.keys()
    if missing:
        raise SystemExit(f"FAIL {path}: no {', '.join(sorted(missing))} line")
    return counts["level"], int(counts["standard_cells"]), int(counts["vt_SL"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", help="text report, also read back by the level above through --block")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--max-utilization-pct", type=float)
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=REPORT: a hardened block's own report, counted once for each copy")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        raise SystemExit(f"FAIL {args.odb}: no such database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.odb) is None or database.getChip() is None:
        raise SystemExit(f"FAIL {args.odb}: not a database")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    kinds = {}
    flavors = {}
    masters = {}
    standard_area = 0.0
    macro_area = 0.0
    unknown = []
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = kind_of(instance, master)
        kinds[kind] = kinds.get(kind, 0) + 1
        area = master.getWidth() * master.getHeight() / units / units
        if kind == "macro":
            macro_area += area
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
            continue
        if not FILL_PATTERN.match(master.getName()):
            standard_area += area
        if kind == "physical":
            continue
        match = VT_PATTERN.search(master.getName())
        if not match:
            unknown.append(master.getName())
            continue
        flavors[match.group(1)] = flavors.get(match.group(1), 0) + 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units / units
    cells = sum(flavors.values())
    lines = [f"level {block.getName()}", f"database {args.odb}", f"standard_cells {cells}"]
    for flavor in ("L", "R", "SL", "SRAM"):
        count = flavors.get(flavor, 0)
        share = 100.0 * count / cells if cells else 0.0
        lines.append(f"vt_{flavor} {count}")
        lines.append(f"vt_{flavor}_pct {share:.2f}")
    for kind in sorted(kinds):
        lines.append(f"kind_{kind} {kinds[kind]}")
    for master in sorted(masters):
        lines.append(f"macro {master} {masters[master]}")
    lines.append(f"core_area_um2 {core_area:.1f}")
    lines.append(f"standard_cell_area_um2 {standard_area:.1f}")
    lines.append(f"macro_area_um2 {macro_area:.1f}")
    utilization = 100.0 * (standard_area + macro_area) / core_area if core_area > 0 else float("inf")
    lines.append(f"utilization_pct {utilization:.2f}")

    failures = []

    def judge(ok, name, detail):
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    if cells == 0 or unknown:
        judge(False, "vt", f"{cells} cells of a known flavor, {len(unknown)} of none, such as {sorted(set(unknown))[:3]}")
    slvt = 100.0 * flavors.get("SL", 0) / cells if cells else float("inf")
    judge(slvt <= args.max_slvt_pct, "slvt", f"{slvt:.2f} % of {cells} cells (at most {args.max_slvt_pct:g})")
    if args.max_utilization_pct is not None:
        judge(utilization <= args.max_utilization_pct, "utilization",
              f"{utilization:.2f} % (at most {args.max_utilization_pct:g})")

    # the whole die, with each hardened block counted once for each copy
    if args.block:
        total = cells
        total_slvt = flavors.get("SL", 0)
        for entry in args.block:
            master, _, path = entry.partition("=")
            level, block_cells, block_slvt = read_block_report(path)
            copies = masters.get(master, 0)
            if level != master or copies == 0:
                judge(False, "block", f"{path} is of {level}, and {master} has {copies} copies here")
                continue
            total += copies * block_cells
            total_slvt += copies * block_slvt
            lines.append(f"block {master} copies {copies} standard_cells {block_cells} vt_SL {block_slvt}")
        share = 100.0 * total_slvt / total if total else float("inf")
        lines.append(f"die_standard_cells {total}")
        judge(share <= args.max_slvt_pct, "die_slvt", f"{share:.2f} % of {total} cells (at most {args.max_slvt_pct:g})")
    lines.append(f"result {'FAIL' if failures else 'PASS'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

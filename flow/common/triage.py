"""Group failing setup paths by the registers that start and end them.

Reads the JSON of report_checks and prints a table per start and end group: how many endpoints fail, the worst slack,
the logic depth, the units crossed, and where the delay goes (cells, buffers and wires, fanout trees, macro pins).
"""

import argparse
import json
import re
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB|INV)")


def register_group(pin):
    """u_alloc/count\\[3\\]$_SDFF_PN0_/QN -> u_alloc/count"""
    name = pin.replace("\\", "")
    if "/" in name:
        name = name.rsplit("/", 1)[0] if re.search(r"\$_\w+_/\w+$|/(QN?|D|SI|SE|CLK)$", name) else name
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def unit(pin):
    """First level of the instance name, or None for a cell that synthesis named itself."""
    name = pin.replace("\\", "")
    instance = name.rsplit("/", 1)[0] if "/" in name else ""
    if not instance:
        return "(port)"
    if re.match(r"^_\d+_$", instance):
        return None
    return re.split(r"[./]", instance, 1)[0]


def summarize(check):
    points = check["source_path"]
    stages = 0
    buffers = 0
    cell_delay = 0.0
    buffer_delay = 0.0
    wire_delay = 0.0
    max_fanout_cap = 0.0
    units = []
    previous = None
    for point in points:
        arrival = point["arrival"] * 1e12
        if previous is not None:
            delay = arrival - previous["arrival"] * 1e12
            if point["instance"] == previous["instance"]:
                stages += 1
                if BUFFER.match(point["cell"]):
                    buffers += 1
                    buffer_delay += delay
                else:
                    cell_delay += delay
            else:
                wire_delay += delay
        if "capacitance" in point:
            max_fanout_cap = max(max_fanout_cap, point["capacitance"] * 1e15)
        current = unit(point["pin"])
        if current and not BUFFER.match(point["cell"]) and (not units or units[-1] != current):
            units.append(current)
        previous = point
    first, last = points[0], points[-1]
    distance = (abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])) * 1e6
    return {
        "stages": stages,
        "buffers": buffers,
        "cell_ps": cell_delay,
        "buffer_ps": buffer_delay,
        "wire_ps": wire_delay,
        "start_ps": points[0]["arrival"] * 1e12,
        "max_cap_ff": max_fanout_cap,
        "units": units,
        "distance_um": distance,
    }


def cause(worst):
    notes = []
    if worst["start_ps"] > 150:
        notes.append(f"starts at {worst['start_ps']:.0f} ps (input delay or macro clock to output)")
    if worst["buffer_ps"] > 200:
        notes.append(f"{worst['buffers']} buffers take {worst['buffer_ps']:.0f} ps (fanout tree or long wire)")
    if worst["stages"] - worst["buffers"] > 18:
        notes.append(f"{worst['stages'] - worst['buffers']} logic levels")
    if len(worst["units"]) > 2:
        notes.append("crosses " + " > ".join(worst["units"]))
    if worst["wire_ps"] > 100:
        notes.append(f"wires {worst['wire_ps']:.0f} ps over {worst['distance_um']:.0f} um")
    return "; ".join(notes) or "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json_files", nargs="+")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    groups = defaultdict(list)
    for path in args.json_files:
        with open(path) as handle:
            for check in json.load(handle)["checks"]:
                key = (register_group(check["startpoint"]), register_group(check["endpoint"]))
                groups[key].append(check)

    rows = []
    for (start, end), checks in groups.items():
        worst = min(checks, key=lambda c: c["slack"])
        rows.append((worst["slack"] * 1e12, start, end, len(checks), summarize(worst)))
    rows.sort()

    total = sum(len(c) for c in groups.values())
    print(f"{total} failing endpoints in {len(groups)} start and end groups\n")
    print("| slack ps | endpoints | from | to | levels | buffers | cause |")
    print("|---:|---:|---|---|---:|---:|---|")
    for slack, start, end, count, worst in rows[:args.groups]:
        print(f"| {slack:.0f} | {count} | {start} | {end} | {worst['stages'] - worst['buffers']} "
              f"| {worst['buffers']} | {cause(worst)} |")


main()

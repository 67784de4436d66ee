import argparse
import json
import sys


def summary(by_type, modules):
    cells = 0
    flops = 0
    for cell, count in by_type.items():
        if cell.lstrip("\\") in modules:
            continue
        cells += count
        if "DFF" in cell:
            flops += count
    return cells, flops


def read_counts(path):
    with open(path) as report:
        stat = json.load(report)
    modules = {name.lstrip("\\") for name in stat["modules"]}
    counts = {}
    for name, module in stat["modules"].items():
        counts[name.lstrip("\\")] = summary(module.get("num_cells_by_type", {}), modules)
    counts["whole design"] = summary(stat["design"]["num_cells_by_type"], modules)
    return counts


def main():
    parser = argparse.ArgumentParser(description="cells and flops added per module, from two Yosys stat -json reports")
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    base = read_counts(arguments.base)
    eco = read_counts(arguments.eco)
    differing = sorted(set(base) ^ set(eco))
    if differing:
        sys.exit(f"the reports differ in {len(differing)} modules, first {', '.join(differing[:3])}")

    print(f"{'module':70} {'cells':>13} {'flops':>11} {'added cells':>12} {'added flops':>12}")
    for name in sorted(base, key=lambda name: (name == "whole design", name)):
        base_cells, base_flops = base[name]
        eco_cells, eco_flops = eco[name]
        if name != "whole design" and (base_cells, base_flops) == (eco_cells, eco_flops):
            continue
        print(f"{name:70} {base_cells:>6} {eco_cells:>6} {base_flops:>5} {eco_flops:>5} "
              f"{eco_cells - base_cells:>+12} {eco_flops - base_flops:>+12}")


if __name__ == "__main__":
    main()

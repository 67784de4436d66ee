#!/usr/bin/env python3
"""Marks the named control signals of the changed slice modules keep in a canonicalized RTLIL."""

import argparse
import re

MODULES = ("rcn_allocator", "rcn_hot_table", "rcn_flush_queue", "rcn_ingress")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=8, help="widest signal kept")
    args = parser.parse_args()

    # Clocks, reset and scan enable stay free, and so do wide data buses, which only add cells.
    module = None
    kept = 0
    lines = []
    for line in open(args.source):
        match = re.match(r"module \\(\S+)", line)
        if match:
            module = match.group(1) if match.group(1).split("$")[0] in MODULES else None
        elif module and line.strip().startswith("wire"):
            fields = line.split()
            name = fields[-1]
            width = int(fields[fields.index("width") + 1]) if "width" in fields else 1
            if name.startswith("\\") and width <= args.width and "clk" not in name \
                    and name not in ("\\rst_n", "\\scan_en"):
                lines.append(line[:len(line) - len(line.lstrip())] + "attribute \\keep 1\n")
                kept += 1
        lines.append(line)
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    print("%d signals kept" % kept)


if __name__ == "__main__":
    main()

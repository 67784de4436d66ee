#!/usr/bin/env python3
"""Static IR drop of the slice and the top against their shares of the rail budget.

  scripts/ir_split.py --slice build/signoff/rcn_slice/report.json --top build/signoff/rcn_top/report.json
"""

import argparse
import json
import re
import sys


class Judge:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, ok, name, detail):
        self.failed += 0 if ok else 1
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def note(self, text):
        self.lines.append(text)


def read_report(path, judge, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        judge.item(False, f"{level}/report", f"{path} can't be read ({error})")
        return None
    if report.get("top") != level:
        judge.item(False, f"{level}/report", f"{path} is a run of {report.get('top')}")
        return None
    checks = report.get("checks", {})
    if "ir" in report.get("not_run", []) or "ir" not in checks:
        judge.item(False, f"{level}/report", f"{path} has no ir check (verdict {report.get('verdict')})")
        return None
    return report


def rail_drops(report, path, judge, level):
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"^([-+\d.eE]+) %", item.get("text", ""))
        if not match:
            judge.item(False, f"{level}/{rail}", f"unread drop in {path}: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(1))
    if not drops:
        judge.item(False, f"{level}/ir", f"{path} gives no drop of any rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="report.json of the slice's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--slice-name", default="rcn_slice")
    parser.add_argument("--top-name", default="rcn_top")
    parser.add_argument("--level-limit-pct", type=float, default=1.5)
    parser.add_argument("--total-limit-pct", type=float, default=3.0)
    # four banks at 3 mW and three tag macros at 1 mW
    parser.add_argument("--slice-macro-mw", type=float, default=15.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    judge = Judge()
    slice_report = read_report(args.slice, judge, args.slice_name)
    top_report = read_report(args.top, judge, args.top_name)

    slice_drops = rail_drops(slice_report, args.slice, judge, args.slice_name) if slice_report else {}
    top_drops = rail_drops(top_report, args.top, judge, args.top_name) if top_report else {}

    for level, drops in ((args.slice_name, slice_drops), (args.top_name, top_drops)):
        for rail, share in sorted(drops.items()):
            judge.item(share <= args.level_limit_pct, f"{level}/{rail}",
                       f"{share:.3f} % (at most {args.level_limit_pct:g})")

    if slice_drops and top_drops:
        for rail in sorted(slice_drops.keys() | top_drops.keys()):
            if rail not in slice_drops or rail not in top_drops:
                judge.item(False, f"total/{rail}", "the rail is analysed at one level only")
                continue
            total = slice_drops[rail] + top_drops[rail]
            judge.item(total <= args.total_limit_pct, f"total/{rail}",
                       f"{slice_drops[rail]:.3f} + {top_drops[rail]:.3f} = {total:.3f} % (at most {args.total_limit_pct:g})")

    # the drops mean little unless the macros draw their stated power
    if slice_report:
        power = slice_report["checks"].get("power", {})
        macro_mw = power.get("figures", {}).get("macro_power_mw")
        # sign-off writes a check's figures as records with their value
        if isinstance(macro_mw, dict):
            macro_mw = macro_mw.get("value")
        judge.item(isinstance(macro_mw, (int, float)) and macro_mw >= args.slice_macro_mw, f"{args.slice_name}/macro_power",
                   f"{macro_mw} mW in the macros (at least {args.slice_macro_mw:g})")
    if top_report:
        notes = top_report["checks"].get("power", {}).get("notes", [])
        counted = [note for note in notes if note.startswith(f"each {args.slice_name} counts with the")]
        judge.item(bool(counted), f"{args.top_name}/slice_power",
                   counted[0] if counted else f"the top's power check does not take each {args.slice_name} at its own run's power")

    judge.note(f"result {'FAIL' if judge.failed else 'PASS'}")
    text = "\n".join(judge.lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()

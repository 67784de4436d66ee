#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist in Icarus.

Each chain must return its pattern, inverted or not, after a fixed number of cycles, and the
chain lengths must add up to the number of scan flops in the design."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SCAN_CELL = re.compile(r"^\s*(SDFH\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(", re.M)
MIN_COMPARED = 200
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.M)


def cell_models(out):
    models = []
    for path in sorted((FLOW_HOME / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()
        for suffix in ("R", "L", "SL"):
            target = out / f"{path.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            models.append(target)
    return models


def physical_stubs(netlists, out):
    # taps, fill and decap cells have no function and no model
    names = set()
    for path in netlists:
        names.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", Path(path).read_text(), re.M))
    stub = out / "physical_cells.v"
    stub.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(names)))
    return stub


def module_bodies(netlists):
    bodies = {}
    for path in netlists:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            bodies[match.group(1)] = match.group(2)
    return bodies


def scan_flops(module, bodies, seen=None):
    body = bodies[module]
    # spare flops wait unconnected for a change order, and join a chain only then
    count = sum(1 for _, name in SCAN_CELL.findall(body) if not name.lstrip("\\").startswith("spare"))
    for cell, _ in INSTANCE.findall(body):
        if cell in bodies and cell != module:
            count += scan_flops(cell, bodies)
    return count


def bench(top, chains, cycles, seed):
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [31:0] state [0:{chains - 1}];
  integer cycle;
  integer chain;
  always #5 clk = ~clk;
  {top} dut (.clk(clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));
  initial begin
    for (chain = 0; chain < {chains}; chain = chain + 1) state[chain] = {seed} + 977 * chain;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      @(negedge clk);
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $finish;
  end
endmodule
"""


# scan_in is set before a rising edge and scan_out read after it, so a chain of N flops
# returns the pattern N - 1 samples later
def chain_length(sent, seen, limit):
    for delay in range(0, limit):
        tail = seen[delay:]
        head = sent[:len(tail)]
        if "x" in "".join(tail) or "z" in "".join(tail):
            continue
        for invert in (False, True):
            expected = ["1" if (bit == "1") != invert else "0" for bit in head]
            if tail == expected:
                return delay + 1, invert
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cycles", type=int, default=3400)
    parser.add_argument("--seed", type=int, default=12345)
    parser.add_argument("--out", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlists:
        if not Path(path).is_file():
            print(f"SCAN FAIL missing netlist {path}")
            return 1
    bodies = module_bodies(args.netlists)
    if args.top not in bodies:
        print(f"SCAN FAIL no module {args.top} in the netlists")
        return 1
    expected = scan_flops(args.top, bodies)

    tb = out / "scan_shift_tb.v"
    tb.write_text(bench(args.top, args.chains, args.cycles, args.seed))
    sources = [str(p) for p in cell_models(out)] + [str(physical_stubs(args.netlists, out))]
    sources += [str(ROOT / "rtl/macros/fakeram7_64x256.sv"), str(ROOT / "rtl/macros/fakeregfile_64x64.sv")]
    sources += list(args.netlists) + [str(tb)]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "scan.vvp"), "-s", "scan_shift_tb"] + sources,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        print("SCAN FAIL build")
        return 1
    run = subprocess.run(["vvp", "-n", str(out / "scan.vvp")], capture_output=True, text=True)
    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if len(lines) != args.cycles:
        print(f"SCAN FAIL simulation printed {len(lines)} of {args.cycles} cycles")
        return 1

    # bit strings are printed with the highest chain first
    failures = 0
    total = 0
    for chain in range(args.chains):
        sent = [line[1][args.chains - 1 - chain] for line in lines]
        seen = [line[2][args.chains - 1 - chain] for line in lines]
        length, invert = chain_length(sent, seen, args.cycles - MIN_COMPARED)
        if length is None:
            print(f"chain {chain}: pattern not returned within {args.cycles - MIN_COMPARED} cycles")
            failures += 1
            continue
        total += length
        print(f"chain {chain}: {length} cycles{', inverted' if invert else ''}")
    print(f"scan flops in {args.top}: {expected}, on chains: {total}")
    if total != expected:
        failures += 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

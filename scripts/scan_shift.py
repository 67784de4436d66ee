#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist in Icarus.

Each chain is first traced through the netlist, across the blocks it instantiates, and must then
return its pattern after exactly the traced number of cycles, inverted when the chain holds an odd
number of inverting stages (SDFH flops drive QN only). The chain lengths must add up to the number
of scan flops in the design."""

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


LIBERTY = ["AO_RVT_TT_nldm_211120.lib.gz", "OA_RVT_TT_nldm_211120.lib.gz", "INVBUF_RVT_TT_nldm_220122.lib.gz",
           "SIMPLE_RVT_TT_nldm_211120.lib.gz", "SEQ_RVT_TT_nldm_220123.lib"]

# Yosys's read_liberty gives plain gates and flops, twice as fast in Icarus as the kit's models,
# but leaves out the clock gates, which are written here. Every flavour has the RVT function.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(out):
    models = out / "cells_R.v"
    if not models.is_file():
        reads = " ".join(f"read_liberty -ignore_miss_func {FLOW_HOME}/platforms/asap7/lib/NLDM/asap7sc7p5t_{name};"
                         for name in LIBERTY)
        run = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            print(run.stderr[-2000:])
            return None
    text = models.read_text()
    names = re.findall(r"cell \((ICG\w+)_ASAP7_75t_R\)", (FLOW_HOME / "platforms/asap7/lib/NLDM" / f"asap7sc7p5t_{LIBERTY[-1]}").read_text())
    text += "".join(CLOCK_GATE.format(name=f"{name}_ASAP7_75t_R") for name in names)
    paths = []
    for suffix in ("R", "L", "SL"):
        target = out / f"cells_{suffix}_all.v"
        target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        paths.append(target)
    return paths


def physical_stubs(netlists, out):
    # taps, fill and decap cells have no function and no model
    names = set()
    for path in netlists:
        names.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", Path(path).read_text(), re.M))
    stub = out / "physical_cells.v"
    stub.write_text("".join(f"module {name} ();\nendmodule\n" for name in sorted(names)))
    return stub


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


class Module:
    def __init__(self, body):
        self.outputs = set()
        self.instances = []
        self.alias = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(1) == "output":
                        self.outputs.update([f"{name}[{bit}]" for bit in range(width)] if width else [name])
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                self.alias[net_name(assignment.group(1))] = net_name(assignment.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", instance.group(3), re.S):
                    if value.startswith("{"):
                        bits = [net_name(bit) for bit in value[1:-1].split(",")]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    elif value:
                        pins[pin] = net_name(value)
                self.instances.append((instance.group(1), net_name(instance.group(2)), pins))

        self.loads = {}
        self.ports = {}
        for port in self.outputs:
            self.ports[self.canonical(port)] = port
        for number, (cell, name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                self.loads.setdefault(self.canonical(net), []).append((number, pin))

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net


# Each step follows a net through buffers and inverters to the next scan input, a block's scan
# input or an output port; functional loads on the way are ignored.
def next_stage(modules, module, net, scan_in, scan_out):
    queue = [(module.canonical(net), False)]
    port = None
    for net, inverted in queue:
        if net in module.ports and module.ports[net].startswith(scan_out + "["):
            port = (module.ports[net], inverted)
        for number, pin in module.loads.get(net, []):
            cell, name, pins = module.instances[number]
            if pin == "SI":
                return "flop", number, inverted
            if pin.startswith(scan_in + "[") and cell in modules:
                return "block", (number, pin), inverted
            if pin == "A" and re.match(r"(BUF|HB|INV)", cell) and "Y" in pins:
                queue.append((module.canonical(pins["Y"]), inverted != cell.startswith("INV")))
        if len(queue) > 4096:
            break
    if port:
        return "port", port[0], port[1]
    return "none", None, False


def trace_chain(modules, module, port, scan_in, scan_out):
    length = 0
    inverted = False
    seen = set()
    net = port
    while True:
        kind, found, flip = next_stage(modules, module, net, scan_in, scan_out)
        inverted ^= flip
        if kind == "flop":
            if found in seen:
                return None, False, f"loop at {module.instances[found][1]}"
            seen.add(found)
            cell, name, pins = module.instances[found]
            output = "QN" if "QN" in pins else "Q"
            if output not in pins:
                return None, False, f"{name} drives no net"
            length += 1
            inverted ^= output == "QN"
            net = pins[output]
        elif kind == "block":
            number, pin = found
            cell, name, pins = module.instances[number]
            inner, inner_inverted, reason = trace_chain(modules, modules[cell], pin, scan_in, scan_out)
            if inner is None:
                return None, False, f"{name}/{pin}: {reason}"
            block_out = reason
            if block_out.replace(scan_out, scan_in) != pin:
                return None, False, f"{name}/{pin} leaves by {block_out}"
            length += inner
            inverted ^= inner_inverted
            net = pins.get(block_out)
            if net is None:
                return None, False, f"{name}/{block_out} is open"
        elif kind == "port":
            return length, inverted, found
        else:
            return None, False, f"open after {length} registers"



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


def bench(top, chains, cycles, seed, clocks, high):
    # every clock of the design shifts on the bench's clock
    connections = [f".{clock}(clk)" for clock in clocks] + [f".{port}(1'b1)" for port in high]
    connections += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [31:0] state [0:{chains - 1}];
  integer cycle;
  integer chain;
  always #5 clk = ~clk;
  {top} dut ({", ".join(connections)});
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


def returned(sent, seen, length, invert):
    tail = seen[length - 1:]
    expected = ["1" if (bit == "1") != invert else "0" for bit in sent[:len(tail)]]
    return len(tail) >= MIN_COMPARED and tail == expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cycles", type=int, help="default: the longest traced chain and a margin")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=["rst_n"], help="inputs held at 1 besides scan_en")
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

    # structure
    modules = {name: Module(body) for name, body in bodies.items()}
    failures = 0
    traced = []
    for chain in range(args.chains):
        length, inverted, end = trace_chain(modules, modules[args.top], f"scan_in[{chain}]", "scan_in", "scan_out")
        if length is not None and end != f"scan_out[{chain}]":
            length, end = None, f"ends at {end}"
        if length is None:
            print(f"chain {chain}: {end}")
            failures += 1
        traced.append((length, inverted))
    # a chain that is open in the netlist can't pass, so the simulation is spared
    if failures:
        print("SCAN FAIL structure")
        return 1
    lengths = [length for length, _ in traced]
    cycles = args.cycles or max(lengths, default=0) + MIN_COMPARED

    # simulation
    tb = out / "scan_shift_tb.v"
    tb.write_text(bench(args.top, args.chains, cycles, args.seed, args.clocks, args.high))
    models = cell_models(out)
    if models is None:
        print("SCAN FAIL cell models")
        return 1
    sources = [str(p) for p in models] + [str(physical_stubs(args.netlists, out))]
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
    if len(lines) != cycles:
        print(f"SCAN FAIL simulation printed {len(lines)} of {cycles} cycles")
        return 1

    # bit strings are printed with the highest chain first
    total = 0
    for chain, (length, inverted) in enumerate(traced):
        sent = [line[1][args.chains - 1 - chain] for line in lines]
        seen = [line[2][args.chains - 1 - chain] for line in lines]
        if returned(sent, seen, length, inverted):
            shifted, flipped = length, inverted
        else:
            shifted, flipped = chain_length(sent, seen, cycles - MIN_COMPARED)
        polarity = lambda invert: ", inverted" if invert else ""
        if shifted is None:
            print(f"chain {chain}: pattern not returned within {cycles - MIN_COMPARED} cycles")
            failures += 1
            continue
        total += shifted
        print(f"chain {chain}: {shifted} cycles{polarity(flipped)}", end="")
        if (shifted, flipped) != (length, inverted):
            print(f", traced {length}{polarity(inverted)}", end="")
            failures += 1
        print()
    print(f"scan flops in {args.top}: {expected}, on chains: {total}")
    if total != expected:
        failures += 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

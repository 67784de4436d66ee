#!/usr/bin/env python3
"""Equivalence proofs of mutants against the original RTL, as listed in tests/formal/mutants.toml."""

import argparse
import fnmatch
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# the RTL as the mutant draw reads it
READ_OPTIONS = "-j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions " \
               "--unroll-limit 100000"
PREPARE = """setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:$print t:$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean"""

FLIP_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$ff"}


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def run(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def rtl_files(design):
    files = json.loads((ROOT / design).read_text())["files"]
    missing = [name for name in files if not (ROOT / name).exists()]
    if missing:
        fail(f"{design} names missing files: {' '.join(missing)}")
    return files


# netlist

def read_netlist(entry, folder):
    """Reads the RTL into the proof's top module and writes it as JSON, flattened and with the clock gates
    turned into enables."""
    boxes = " ".join(f"--blackboxed-module {name}" for name in entry.get("cut", []))
    files = " ".join(rtl_files(entry["design"]))
    cells = " ".join(f"{entry['top']}/t:{name}" for name in entry.get("cut", []))
    evert = f"expose -evert {cells}\n" if cells else ""
    script = folder / "read.ys"
    script.write_text(
        f"read_verilog {HERE / 'icg_model.v'}\n"
        f"read_slang --top {entry['top']} {READ_OPTIONS} -Irtl/common {boxes} {files}\n"
        f"hierarchy -top {entry['top']}\n"
        f"{evert}"
        f"{PREPARE}\n"
        "formalff -declockgate\n"
        "opt_clean\n"
        f"write_json {folder / 'read.json'}\n")
    if run(["yosys", "-q", "-s", str(script)], folder / "read.log") != 0:
        fail(f"yosys could not read the RTL, see {folder / 'read.log'}")
    design = json.loads((folder / "read.json").read_text())
    module = design["modules"][entry["top"]]
    latches = [name for name, cell in module["cells"].items() if cell["type"].startswith("$dlatch")]
    if latches:
        fail(f"latches left after the clock gates were turned into enables: {latches[:4]}")
    return design


def net_bits(module, name):
    if name not in module["netnames"]:
        fail(f"no net {name} in the netlist")
    return module["netnames"][name]["bits"]


def readers(module):
    """For each bit, the cells that read it."""
    table = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    table.setdefault(bit, set()).add(name)
    return table


def outputs_of(cell):
    return [bit for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "output" for bit in bits]


def reaches(module, table, cell, target, depth):
    """True when an output of the cell reaches one of the target bits through exactly depth more cells."""
    frontier = set(outputs_of(cell))
    for _ in range(depth):
        frontier = {bit for old in frontier for reader in table.get(old, ())
                    for bit in outputs_of(module["cells"][reader])}
    return bool(frontier & set(target))


def locate(module, where):
    """The one cell that the mutant's place describes: its source line, type, constant operands and a net that
    its output reaches."""
    file_line = where["src"] + "."
    table = readers(module)
    found = []
    for name, cell in module["cells"].items():
        sources = cell["attributes"].get("src", "").split("|")
        if cell["type"] != where["type"] or not any(source.startswith(file_line) for source in sources):
            continue
        constants = where.get("constants", {})
        if any("".join(str(bit) for bit in reversed(cell["connections"].get(port, []))) != value
               for port, value in constants.items()):
            continue
        if "reaches" in where:
            net, index = where["reaches"]
            if not reaches(module, table, cell, [net_bits(module, net)[index]], where.get("depth", 0)):
                continue
        found.append(name)
    if len(found) != 1:
        fail(f"the place {where} matches {len(found)} cells: {found[:6]}")
    return found[0]


def fresh_bit(module):
    highest = 1
    for net in module["netnames"].values():
        highest = max([highest] + [bit for bit in net["bits"] if isinstance(bit, int)])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            highest = max([highest] + [bit for bit in bits if isinstance(bit, int)])
    return highest + 1


def unary_cell(kind, source, result):
    return {"hide_name": 1, "type": kind, "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": [source], "Y": [result]}}


def mutate(module, mutant):
    """Applies the mutation to one bit of one pin: inverted, or stuck at 0 or 1. Returns the changed cells."""
    name = locate(module, mutant["place"])
    cell = module["cells"][name]
    port, index, change = mutant["pin"], mutant["bit"], mutant["change"]
    if change not in ("invert", "stuck0", "stuck1"):
        fail(f"unknown change {change}")
    bit = cell["connections"][port][index]
    new = fresh_bit(module)
    constant = {"stuck0": "0", "stuck1": "1"}.get(change)
    if cell["port_directions"][port] == "input":
        if constant is not None:
            cell["connections"][port][index] = constant
            return [name]
        cell["connections"][port][index] = new
        module["cells"]["$mutant"] = unary_cell("$not", bit, new)
    else:
        cell["connections"][port][index] = new
        module["cells"]["$mutant"] = unary_cell("$pos" if constant else "$not", constant or new, bit)
    module["netnames"]["$mutant_out"] = {"hide_name": 1, "bits": [new], "attributes": {}}
    return [name, "$mutant"]


def flops(module):
    """Every flip-flop with the net name of its output, all on one clock edge after the clock gates."""
    by_bits = {}
    for name, net in module["netnames"].items():
        by_bits.setdefault(tuple(net["bits"]), []).append(name)
    found = {}
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] not in FLIP_FLOPS:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            fail(f"flip-flop {cell_name} is a {cell['type']}, which the proof does not take apart")
        bits = cell["connections"]["Q"]
        candidates = sorted(by_bits.get(tuple(bits), []), key=lambda name: (name.startswith("$"), name))
        found[candidates[0] if candidates else cell_name] = cell_name
    return found


def fanout(module, start):
    """Flip-flops whose next state depends on the start cells, through logic and through each other."""
    table = readers(module)
    seen = set(start)
    frontier = [bit for name in start for bit in outputs_of(module["cells"][name])]
    reached = set()
    while frontier:
        bit = frontier.pop()
        for reader in table.get(bit, ()):
            if reader in seen:
                continue
            seen.add(reader)
            if module["cells"][reader]["type"] in FLIP_FLOPS:
                reached.add(reader)
            frontier.extend(outputs_of(module["cells"][reader]))
    return reached


def port_name(kind, label):
    return f"proof_{kind}_" + re.sub(r"[^A-Za-z0-9]+", "_", label).strip("_")


def add_port(module, name, direction, bits):
    if name in module["ports"]:
        fail(f"port {name} exists already")
    module["ports"][name] = {"direction": direction, "bits": list(bits)}


def split(gold, gate, differ, wanted):
    """Exposes the flip-flops of both designs. Those that the mutant may set otherwise stay in both designs.
    Every other one is taken out of the gate, which reads the gold's instead, and the next states of both are
    compared in every cycle, so by induction from the common start it holds the same value in both. Unknown
    values that the RTL leaves open (an array read out of range) then come from the same cells in both designs,
    as they do in one chip."""
    registers = flops(gold)
    if registers != flops(gate):
        fail("the gold and the mutated netlists have different flip-flops")
    kept, merged = [], []
    for label in registers:
        (kept if any(fnmatch.fnmatchcase(label, pattern) for pattern in differ) else merged).append(label)
    unused = [pattern for pattern in differ if not any(fnmatch.fnmatchcase(label, pattern) for label in kept)]
    if unused:
        fail(f"no flip-flop matches {unused}")
    for module in (gold, gate):
        for label in kept:
            add_port(module, port_name("q", label), "output", module["cells"][registers[label]]["connections"]["Q"])
        for label in merged:
            cell = module["cells"][registers[label]]
            for pin_name in ("D", "EN"):
                if pin_name in cell["connections"]:
                    add_port(module, port_name(pin_name.lower(), label), "output", cell["connections"][pin_name])
            direction = "output" if module is gold else "input"
            add_port(module, port_name("q", label), direction, cell["connections"]["Q"])
            if module is gate:
                del module["cells"][registers[label]]
        for name in wanted:
            add_port(module, port_name("w", name), "output", net_bits(module, name))
    clocks = {}
    for label in merged:
        cell = gold["cells"][registers[label]]
        clock = [name for name, port in gold["ports"].items()
                 if port["direction"] == "input" and port["bits"] == cell["connections"]["CLK"]]
        if len(clock) != 1 or cell["parameters"].get("CLK_POLARITY", "1")[-1] != "1":
            fail(f"flip-flop {label} is not clocked by the rising edge of an input")
        enable = cell["parameters"].get("EN_POLARITY", "1")[-1] == "1"
        clocks[label] = (clock[0], enable)
    return kept, merged, clocks


# harness

def sv_name(name):
    return "s_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def pin(name):
    return f".\\{name} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f".{name}"


def width(port):
    return f"[{len(port['bits']) - 1}:0]"


def write_harness(entry, gold, gate, kept, merged, clocks, path):
    banks = entry.get("banks", [])
    bank_pins = {f"{bank}.{role}" for bank in banks for role in ("enable", "write", "addr", "write_data",
                                                                  "read_data")}
    inputs = [name for name, port in gold["ports"].items() if port["direction"] == "input" and name not in bank_pins]
    outputs = [name for name, port in gold["ports"].items()
               if port["direction"] == "output" and name not in bank_pins and not name.startswith("proof_")]
    names = [sv_name(name) for name in gold["ports"]]
    if len(set(names)) != len(names):
        fail("two ports of the proof's top map to one harness name")
    lines = ["module proof ("]
    lines.append(",\n".join(f"  input wire {width(gold['ports'][name])} {sv_name(name)}" for name in inputs))
    lines.append(");")
    lines.append("")
    for side, module in (("gold", gold), ("gate", gate)):
        for name, port in module["ports"].items():
            if port["direction"] == "output" or name in bank_pins:
                lines.append(f"  wire {width(port)} {side}_{sv_name(name)};")
    lines.append("")
    for side, module in (("gold", gold), ("gate", gate)):
        connections = []
        for name, port in module["ports"].items():
            if name in bank_pins or port["direction"] == "output":
                connections.append(f"    {pin(name)}({side}_{sv_name(name)})")
            elif name.startswith("proof_q_"):
                connections.append(f"    {pin(name)}(gold_{sv_name(name)})")
            else:
                connections.append(f"    {pin(name)}({sv_name(name)})")
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    for bank in banks:
        lines.append(f"  bank_pair {sv_name(bank)}_pair (")
        lines.append(f"    .clk({sv_name('clk')}),")
        for side in ("gold", "gate"):
            for role in ("enable", "write", "addr", "write_data", "read_data"):
                lines.append(f"    .{side}_{role}({side}_{sv_name(f'{bank}.{role}')}),")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("  );")
        lines.append("")

    # one common state
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for label in kept:
        wire = sv_name(port_name("q", label))
        lines.append(f"      assume (gold_{wire} == gate_{wire});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # outputs, in every cycle
    lines.append("  always @* begin")
    for name in outputs:
        wire = sv_name(name)
        lines.append(f"    assert (gold_{wire} == gate_{wire});")
    lines.append("  end")
    lines.append("")

    # the same next state for every flip-flop that the gate reads from the gold, compared where the flip-flop
    # takes it: in every cycle with one clock, and at the rising edge of its own clock with several
    multiclock = entry.get("multiclock", False)
    compared = []
    for label in merged:
        q = f"gold_{sv_name(port_name('q', label))}"
        d = {side: f"{side}_{sv_name(port_name('d', label))}" for side in ("gold", "gate")}
        clock, high = clocks[label]
        if port_name("en", label) in gold["ports"]:
            enable = {side: f"{'' if high else '!'}{side}_{sv_name(port_name('en', label))}"
                      for side in ("gold", "gate")}
            nexts = [f"({enable[side]} ? {d[side]} : {q})" for side in ("gold", "gate")]
        else:
            nexts = [d["gold"], d["gate"]]
        compared.append((label, clock, nexts))
    if multiclock:
        for clock in sorted({clock for _, clock, _ in compared}):
            wire = sv_name(clock)
            lines.append(f"  reg {wire}_before = 1'b1;")
            lines.append(f"  always @($global_clock) {wire}_before <= {wire};")
            lines.append(f"  wire {wire}_rise = {wire} && !{wire}_before;")
        lines.append("")
        for label, clock, nexts in compared:
            wire = sv_name(port_name("q", label))
            size = width(gold["ports"][port_name("q", label)])
            lines.append(f"  reg {size} gold_next_{wire}, gate_next_{wire};")
            lines.append(f"  always @($global_clock) begin")
            lines.append(f"    gold_next_{wire} <= {nexts[0]};")
            lines.append(f"    gate_next_{wire} <= {nexts[1]};")
            lines.append(f"  end")
            lines.append(f"  always @* if ({sv_name(clock)}_rise) assert (gold_next_{wire} == gate_next_{wire});")
    else:
        lines.append("  always @* begin")
        for label, clock, nexts in compared:
            lines.append(f"    assert ({nexts[0]} == {nexts[1]});")
        lines.append("  end")
    lines.append("")

    for text in entry.get("properties", []):
        lines.append("")
        lines.append(expand(text))
    for name in entry.get("include", []):
        lines.append("")
        lines.append(expand((HERE / name).read_text()))
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


WANTED = re.compile(r"\b(gold|gate)\(([^()]+)\)")
INPUT = re.compile(r"\binput\(([^()]+)\)")


def wanted_nets(entry):
    texts = list(entry.get("properties", []))
    texts += [(HERE / name).read_text() for name in entry.get("include", [])]
    return sorted({match.group(2).strip() for text in texts for match in WANTED.finditer(text)})


def expand(text):
    """gold(net) and gate(net) name a net of either design, input(port) a shared input."""
    text = WANTED.sub(lambda match: f"{match.group(1)}_{sv_name(port_name('w', match.group(2).strip()))}", text)
    return INPUT.sub(lambda match: sv_name(match.group(1).strip()), text)


# proof

def write_job(entry, folder):
    multiclock = entry.get("multiclock", False)
    engine = entry.get("engine", "smtbmc z3")
    timeout = entry.get("timeout", 1800)
    text = f"""[options]
mode prove
depth {entry.get('depth', 2)}
multiclock {'on' if multiclock else 'off'}
timeout {timeout}
aigsmt z3

[engines]
{engine}

[script]
read_json gold.json
read_json gate.json
read_verilog -formal -sv bank_pair.sv
read_verilog -formal -sv proof.sv
prep -top proof
flatten
opt -keepdc -fast

[files]
gold.json
gate.json
proof.sv
{HERE / 'bank_pair.sv'}
"""
    (folder / "proof.sby").write_text(text)


def prove(entry, build):
    folder = build / entry["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    top = entry["top"]

    design = read_netlist(entry, folder)
    gold = design["modules"][top]
    gate = json.loads(json.dumps(gold))
    changed = mutate(gate, entry)
    affected = fanout(gate, changed)
    kept, merged, clocks = split(gold, gate, entry.get("differ", []), wanted_nets(entry))
    for side, module in (("gold", gold), ("gate", gate)):
        (folder / f"{side}.json").write_text(json.dumps({"creator": design["creator"], "modules": {side: module}}))
    write_harness(entry, gold, gate, kept, merged, clocks, folder / "proof.sv")
    write_job(entry, folder)

    start = time.monotonic()
    code = run(["sby", "-f", "-d", "job", "proof.sby"], folder / "sby.log", cwd=folder,
               timeout=entry.get("timeout", 1800) + 120)
    seconds = time.monotonic() - start
    # only a PASS counts, and FAIL, UNKNOWN, ERROR or a time-out fail the proof
    status_file = folder / "job" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status == "PASS" and code != 0:
        status = "ERROR"
    print(f"{status} {entry['name']}: {entry.get('engine', 'smtbmc z3')}, {seconds:.0f} s, {changed[0]} of {top} "
          f"changed, {len(affected)} registers in its fan-out, {len(kept)} kept apart")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="mutants to run (default: every mutant expected equivalent)")
    parser.add_argument("--list", default=str(HERE / "mutants.toml"))
    parser.add_argument("--build", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--selftest", action="store_true",
                        help="run the mutants known to differ, and pass only when every proof of them fails")
    arguments = parser.parse_args()

    entries = tomllib.loads(Path(arguments.list).read_text())["mutant"]
    known = {entry["name"]: entry for entry in entries}
    expected = "differs" if arguments.selftest else "equivalent"
    names = arguments.names or [entry["name"] for entry in entries if entry["expect"] == expected]
    unknown = [name for name in names if name not in known]
    if unknown:
        fail(f"unknown mutants: {' '.join(unknown)}")
    for tool in ("yosys", "yosys-abc", "yosys-smtbmc", "sby", "z3"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    results = {}
    for name in names:
        try:
            results[name] = prove(known[name], build)
        except subprocess.TimeoutExpired:
            print(f"TIMEOUT {name}")
            results[name] = "TIMEOUT"

    # the self-test counts a proof that ends in a counterexample, and nothing else
    wanted = "FAIL" if arguments.selftest else "PASS"
    passed = sum(status == wanted for status in results.values())
    if arguments.selftest:
        print(f"selftest: {passed} passed, {len(results) - passed} failed (each proof must end in a counterexample)")
    else:
        print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

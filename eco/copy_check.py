#!/usr/bin/env python3
"""Moves one load of a register copy to its twin in a database dump and proves the endpoints behind it against
the unchanged dump, once with every register a variable of its own and once with the copies as one."""

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as ep


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--moved", required=True, help="register whose first load moves")
    parser.add_argument("--twin", required=True, help="register that takes the load")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    liberty = ep.read_liberty(args.liberty)
    base_netlist = ep.read_dump(args.base)
    bad_netlist = copy.deepcopy(base_netlist)
    bad_netlist.label = "swapped"
    moved = base_netlist.cells[args.moved]["pins"]["QN"]
    twin = base_netlist.cells[args.twin]["pins"]["QN"]
    cell, pin = next(load for load in base_netlist.net_pins[moved]
                     if ep.pin_direction(liberty, base_netlist.cells[load[0]]["master"], load[1]) == "input")
    bad_netlist.net_pins[moved].remove((cell, pin))
    bad_netlist.add_pin(cell, pin, twin)
    print("%s/%s moved from %s to %s" % (cell, pin, moved, twin))

    base = ep.Model(base_netlist, liberty, "scan_en", "spare_")
    bad = ep.Model(bad_netlist, liberty, "scan_en", "spare_")
    for label, alias in (("registers by name", False), ("copies as one", True)):
        variables = ep.Variables(ep.WORDS, ep.SEED)
        if alias:
            variables.alias[("state", ep.register_key(args.moved))] = ("state", ep.register_key(args.twin))
        base.simulate(variables, ep.WORDS)
        bad.simulate(variables, ep.WORDS)
        _, reach = bad.fanout_gates([twin])
        ends = [(key, c, p) for key, c, p in ep.endpoint_pins(bad) if ep.pin_net(bad_netlist, c, p) in reach]
        miter = ep.Miter(variables)
        pairs = [(miter.net(bad, "p.", ep.pin_net(bad_netlist, c, p)), miter.net(base, "b.", ep.pin_net(base_netlist, c, p)))
                 for key, c, p in ends]
        failed, _ = miter.prove(pairs, args.work)
        print("%s: %d endpoints behind the load, %d not proved equal: %s"
              % (label, len(ends), len(failed), " ".join(str(ends[i][0]) for i in failed[:4])))


if __name__ == "__main__":
    main()

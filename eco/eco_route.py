"""Detailed route of an ECO's changed nets alone, with every other net's wires held as special wires."""

import argparse
import os
import sys

import odb
from openroad import Design, Tech


def shapes_of(wire):
    """Every rectangle and via of a wire, as plain tuples."""
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                result.append(("via", via, x, y))
            else:
                result.append(("box", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


def hold(net, region, cell):
    """The net's shapes within the region as special wires of the same shapes."""
    wire = net.getWire()
    swire = None
    count = 0
    for item in shapes_of(wire):
        x1, y1, x2, y2 = (item[2], item[3], item[2], item[3]) if item[0] == "via" else item[2:]
        if not any((x, y) in region for x in range(x1 // cell, x2 // cell + 1)
                   for y in range(y1 // cell, y2 // cell + 1)):
            continue
        if swire is None:
            swire = odb.dbSWire_create(net, "ROUTED")
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, *item[1:], "NONE")
        count += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    return count


def plain(shapes):
    return sorted((kind, item.getName(), *rest) for kind, item, *rest in shapes)


def copy_wire(source, target):
    """Copies the wire of one net into the same net of a database read from the same file."""
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    wire = odb.dbWire_create(target)
    wire.append(source.getWire())
    if plain(shapes_of(wire)) != plain(shapes_of(source.getWire())):
        raise SystemExit("the wire of %s changed in the copy" % target.getName())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="signal routing layers, as BOTTOM-TOP")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--route-args", default="")
    parser.add_argument("--cell", type=int, default=570, help="grid cell in database units")
    parser.add_argument("--margin", type=int, default=3, help="grid cells around the guides")
    parser.add_argument("--pin-layers", nargs="+", default=["M1", "M2"])
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    names = set(open(args.nets).read().split())

    # The router sees only the held shapes within a margin of the new nets' guides, in routing-grid cells; the
    # others leave the copy, which spares the router their shapes, and no new wire leaves its guides that far.
    cell = args.cell
    region = set()
    for name in names:
        for guide in block.findNet(name).getGuides():
            box = guide.getBox()
            for x in range(box.xMin() // cell - args.margin, box.xMax() // cell + args.margin + 1):
                for y in range(box.yMin() // cell - args.margin, box.yMax() // cell + args.margin + 1):
                    region.add((x, y))
    # A wire on the lowest layers over a cell of a changed net would cover the cell's pins, so its net is
    # routed again too.
    cells = {}
    for name in names:
        for iterm in block.findNet(name).getITerms():
            box = iterm.getInst().getBBox()
            for x in range(box.xMin() // cell, box.xMax() // cell + 1):
                for y in range(box.yMin() // cell, box.yMax() // cell + 1):
                    cells.setdefault((x, y), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    neighbours = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in names:
            continue
        if net.getWire() is None:
            continue
        for item in shapes_of(net.getWire()):
            if item[0] != "box" or item[1].getName() not in args.pin_layers:
                continue
            x1, y1, x2, y2 = item[2:]
            if any(x1 <= b[2] and b[0] <= x2 and y1 <= b[3] and b[1] <= y2
                   for x in range(x1 // cell, x2 // cell + 1) for y in range(y1 // cell, y2 // cell + 1)
                   for b in cells.get((x, y), ())):
                neighbours.add(net.getName())
                break
    for name in neighbours:
        net = block.findNet(name)
        odb.dbWire_destroy(net.getWire())
    names |= neighbours
    print("%d nets over the changed nets' cells are routed again too" % len(neighbours), flush=True)

    held = 0
    dropped = 0
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial() or net.getName() in names:
            continue
        if net.getWire() is not None:
            count = hold(net, region, cell)
            shapes += count
            held += 1 if count else 0
            dropped += 0 if count else 1
    print("held %d nets with %d shapes near the new nets' guides, %d elsewhere left out; %d nets to route"
          % (held, shapes, dropped, len(names)), flush=True)
    design.evalTclString("set_thread_count %d" % args.threads)
    design.evalTclString("set_routing_layers -signal %s" % args.layers)
    design.evalTclString("detailed_route %s" % args.route_args)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    target = database.getChip().getBlock()
    unrouted = []
    for name in sorted(names):
        net = block.findNet(name)
        if net.getWire() is None:
            unrouted.append(name)
            continue
        copy_wire(net, target.findNet(name))
    if unrouted:
        print("nets without wires after routing: %s" % " ".join(unrouted), flush=True)
    odb.write_db(database, args.out)
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()

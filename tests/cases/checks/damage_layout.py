# Layout faults for the clock tree and trunk checks
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("damaged")
parser.add_argument("--fault", choices=["crowd", "trunk", "narrow_trunk"], required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
db = design.getTech().getDB()

if args.fault == "crowd":
    # Add unconnected buffers at the core's corner until cells and macros fill 49% of the core
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith("sg13g2_fill"))
    master = db.findMaster("sg13g2_buf_16")
    missing = 0.49 * core.dx() * core.dy() - used
    count = int(missing // (master.getWidth() * master.getHeight())) + 1
    for number in range(max(count, 0)):
        inst = odb.dbInst_create(block, master, f"crowd_{number}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
    print(f"damage_layout: {max(count, 0)} buffers added to reach 49% of the core")
elif args.fault == "narrow_trunk":
    # Encode the trunk's wires again along the same points without their rule, so every wire takes
    # its layer's default width. Each path is written on its own, which keeps the shapes touching.
    port = block.findBTerm("clk_core")
    trunk = [port.getNet()]
    for iterm in port.getNet().getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
            trunk.append(inst.findITerm("X").getNet())
    total = 0
    for net in trunk:
        if net.getWire() is None:
            sys.exit(f"damage_layout: {net.getName()} is not routed")
        paths = []
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while walker.getNextPath(path):
            steps = []
            while walker.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    steps.append(("via", box.getTechVia(), box.getVia()))
                else:
                    steps.append(("point", shape.point.x(), shape.point.y()))
            paths.append((path.layer, path.point.x(), path.point.y(), steps))
        odb.dbWire_destroy(net.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        for layer, x, y, steps in paths:
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(x, y)
            for kind, first, second in steps:
                if kind == "point":
                    encoder.addPoint(first, second)
                elif first is not None:
                    encoder.addTechVia(first)
                else:
                    encoder.addVia(second)
        encoder.end()
        net.setNonDefaultRule(None)
        total += len(paths)
        print(f"damage_layout: {net.getName()} rewritten at default width, {len(paths)} paths")
    print(f"damage_layout: {len(trunk)} trunk nets narrowed, {total} paths")
else:
    # Hang a thousand register clock pins on the clk_core net and route it as one narrow wire with a single cut
    net = block.findBTerm("clk_core").getNet()
    moved = 0
    for inst in block.getInsts():
        if moved == 1000:
            break
        if inst.getMaster().getName().startswith("sg13g2_sdf"):
            clock = inst.findITerm("CLK")
            if clock.getNet() is not None and clock.getNet() != net:
                clock.disconnect()
                clock.connect(net)
                moved += 1
    lower = design.getTech().getDB().getTech().findLayer("Metal2")
    via = next(via for via in db.getTech().getVias() if via.getBottomLayer().getName() == "Metal2")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    pin = block.findBTerm("clk_core").getBBox()
    x = (pin.xMin() + pin.xMax()) // 2
    y = pin.yMin() - 2000
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(lower, "ROUTED")
    encoder.addPoint(x, pin.yMin())
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.addPoint(x + 20000, y)
    encoder.end()
    print(f"damage_layout: {moved} clock pins moved onto clk_core, routed on Metal2 with one {via.getName()} cut")
    if moved < 1000:
        sys.exit("damage_layout: too few registers")

design.writeDb(args.damaged)

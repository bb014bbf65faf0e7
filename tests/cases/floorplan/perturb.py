# Floorplan check faults
import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
parser.add_argument("--fault", choices=["macro_in_band", "pin_on_wrong_edge", "short_chain", "flipped_macro", "wire_above",
                                        "spare_missing", "spare_moved", "spare_untied", "spare_unchained"], required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()
macros = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())
covariance = [m for m in macros if "_2P_" in m.getMaster().getName()]

# Plant one fault in a copy
if args.fault == "macro_in_band":
    lowest = min(covariance, key=lambda m: m.getBBox().yMin())
    lowest.setPlacementStatus("PLACED")
    box = lowest.getBBox()
    lowest.setLocation(box.xMin(), box.yMin() - 150 * to_dbu)
elif args.fault == "flipped_macro":
    upper = max(covariance, key=lambda m: m.getBBox().yMax())
    upper.setPlacementStatus("PLACED")
    box = upper.getBBox()
    upper.setOrient("MX")
    upper.setLocation(box.xMin(), box.yMin())
elif args.fault == "pin_on_wrong_edge":
    bterm = block.findBTerm("txs_in_valid")
    pin = list(bterm.getBPins())[0]
    box = list(pin.getBoxes())[0]
    layer = box.getTechLayer()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(pin, layer, middle - 100, die.yMax() - to_dbu, middle + 100, die.yMax())
    pin.setPlacementStatus("FIRM")
elif args.fault == "short_chain":
    flop = next(i for i in block.getInsts() if i.findITerm("SCD") is not None and i.findITerm("SCD").getNet() is not None)
    flop.findITerm("SCD").disconnect()
elif args.fault == "wire_above":
    net = block.findNet("scan_en")
    layer = tech.getDB().getTech().findLayer("TopMetal1")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x, y = block.getCoreArea().xMin() + 20 * to_dbu, block.getCoreArea().yMin() + 20 * to_dbu
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 50 * to_dbu, y)
    encoder.end()
elif args.fault.startswith("spare_"):
    # Spare faults (release 2.0): a cell of the first cluster removed, moved 200 um away, a gate
    # input taken off its tie, or a spare flop taken out of its chain
    spares = sorted((i for i in block.getInsts() if i.getName().startswith("spare_")), key=lambda i: i.getName())
    gate = next(i for i in spares if "_nand2_" in i.getName())
    flop = next(i for i in spares if "_flop_" in i.getName())
    gate.setDoNotTouch(False)
    for iterm in gate.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)
    if args.fault == "spare_missing":
        odb.dbInst_destroy(gate)
    elif args.fault == "spare_moved":
        x, y = gate.getLocation()
        gate.setLocation(x + 200 * to_dbu, y)
    elif args.fault == "spare_untied":
        gate.findITerm("A").disconnect()
    elif args.fault == "spare_unchained":
        scan_in = flop.findITerm("SCD").getNet()
        scan_out = flop.findITerm("Q").getNet()
        loads = [i for i in scan_out.getITerms() if i.getMTerm().getName() == "SCD"]
        flop.findITerm("SCD").disconnect()
        for load in loads:
            load.disconnect()
            load.connect(scan_in)
print(f"perturb: {args.fault} planted in {args.out}")
design.writeDb(args.out)

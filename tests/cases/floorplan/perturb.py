# Floorplan check faults
import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("out")
parser.add_argument("--fault", choices=["macro_in_band", "pin_on_wrong_edge", "short_chain", "flipped_macro", "wire_above"], required=True)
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
print(f"perturb: {args.fault} planted in {args.out}")
design.writeDb(args.out)

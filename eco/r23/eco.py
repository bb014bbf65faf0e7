# Release 2.3: open a gap between the covariance macros that stand back to back
#
# The floorplan stacks each column's three facing pairs so that one pair's MX macro meets the next
# pair's R0 macro edge to edge. The kit's SRAM layout carries NWell and Metal2 up to that edge, so
# two macros that meet there break NW.b and M2.b. Each MX macro of such a meeting moves north, into
# its own pin channel's halo, by R23_MACRO_GAP um. Its Metal5 straps stay: the move keeps every
# Via4 of the macro grid on the same supply pin (the pins run the macro's height on Metal4, and the
# lowest strap stands 4 um above the macro's edge). Every signal net on the moved macros' pins, and
# every net whose wires on Metal1 to Metal4 lie where a macro now stands, is routed again.
import os
import re

import odb
from openroad import Design, Tech

release = os.environ["RELEASE_DIR"]
out = os.environ["R23_ECO_DIR"]
gap_um = float(os.environ["R23_MACRO_GAP"])
tech = Tech()
design = Design(tech)
design.readDb(f"{release}/11_final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
gap = int(round(gap_um * dbu))
BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4")
SPACING = int(round(0.42 * dbu))
ANTENNA_ROUNDS = 3


def fail(message):
    raise SystemExit(f"r23: {message}: FAIL")


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def inside(a, b):
    return b.xMin() <= a.xMin() and a.xMax() <= b.xMax() and b.yMin() <= a.yMin() and a.yMax() <= b.yMax()


def grown(box, by):
    return odb.Rect(box.xMin() - by, box.yMin() - by, box.xMax() + by, box.yMax() + by)


tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
adjustments = os.environ["GRT_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

instances = list(block.getInsts())
released = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()) for inst in instances}
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
print(f"r23: {len(cells)} cells and {len(macros)} macros in {release}/11_final.odb")

# Macros of one column that stand closer than the gap, edge to edge in y
pairs = []
for upper in macros:
    for lower in macros:
        a, b = rect(upper.getBBox()), rect(lower.getBBox())
        if upper.getName() == lower.getName() or a.xMin() != b.xMin() or a.xMax() != b.xMax():
            continue
        if 0 <= a.yMin() - b.yMax() < gap:
            pairs.append((lower, upper))
print(f"r23: {len(pairs)} pairs of macros closer than {gap_um} um")
if len(pairs) != 4:
    fail(f"expected the 4 meetings of the floorplan's covariance columns, found {len(pairs)}")


# The wires of a net on the macros' blocked layers, as (layer, rect)
def wire_shapes(net):
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    while walker.getNextPath(path):
        step = odb.dbWirePathShape()
        while walker.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [shape.getTechLayer().getName()]
            box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes.extend((layer, box) for layer in layers if layer in BLOCKED)
    return shapes


touched = {}


def touch(net, why):
    if net is not None and not net.isSpecial() and net.getName() not in touched:
        touched[net.getName()] = (net, why)


moved = []
for lower, upper in pairs:
    name = plain(upper.getName())
    if upper.getOrient() != "MX":
        fail(f"{name} is {upper.getOrient()}, not MX with its pins north")
    old = rect(upper.getBBox())
    shift = gap - (old.yMin() - rect(lower.getBBox()).yMax())
    new = odb.Rect(old.xMin(), old.yMin() + shift, old.xMax(), old.yMax() + shift)
    # Nothing but the halo may lie where the macro now stands
    for other in instances:
        if other.getName() == upper.getName():
            continue
        if overlaps(rect(other.getBBox()), new):
            fail(f"{plain(other.getName())} lies where {name} would stand")
    nearest = min((rect(c.getBBox()).yMin() - new.yMax() for c in cells
                   if rect(c.getBBox()).xMax() > new.xMin() and rect(c.getBBox()).xMin() < new.xMax()
                   and rect(c.getBBox()).yMin() >= new.yMax()), default=-1)
    # The macro grid's Via4 cuts over the macro must stay on a Metal4 pin of their net after the move
    # (MX: a point (x, y) of the master lands at (left + x, bottom + height - y))
    pins = []
    height = upper.getMaster().getHeight()
    for iterm in upper.getITerms():
        if iterm.getNet() is None:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal4":
                    pins.append((iterm.getNet().getName(), odb.Rect(new.xMin() + box.xMin(), new.yMin() + height - box.yMax(),
                                                                    new.xMin() + box.xMax(), new.yMin() + height - box.yMin())))
    vias = 0
    for net in (block.findNet("VDD"), block.findNet("VSS")):
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() or not overlaps(rect(box), old):
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() != "Metal4":
                    continue
                vias += 1
                if not any(pin_net == net.getName() and inside(rect(box), pin) for pin_net, pin in pins):
                    fail(f"the Via4 at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) of {net.getName()} would leave {name}'s pins")
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() not in BLOCKED:
                    continue
                if overlaps(rect(box), grown(new, SPACING)) and not overlaps(rect(box), old):
                    fail(f"a {box.getTechLayer().getName()} shape of {net.getName()} lies where {name} would stand")
    # Signal nets on the macro's pins
    for iterm in upper.getITerms():
        touch(iterm.getNet(), "pin")
    moved.append((upper, shift, new))
    print(f"r23: {name} MX moves north {um(shift):.3f} um, from y {um(old.yMin()):.3f} to {um(new.yMin()):.3f}; "
          f"{plain(lower.getName())} stays; {vias} Via4 arrays stay on their pins; nearest cell north of it {um(nearest):.2f} um")

# Other nets with wires on Metal1 to Metal4 where a moved macro now stands, or within a track of it
pin_nets = len(touched)
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    for layer, box in wire_shapes(net):
        if any(overlaps(box, grown(new, SPACING)) for _, _, new in moved):
            touch(net, "crossed")
            break
print(f"r23: {pin_nets} signal nets on the moved macros' pins, {len(touched) - pin_nets} more with wires where they now stand")

for upper, shift, new in moved:
    location = upper.getLocation()
    upper.setPlacementStatus("PLACED")
    upper.setLocation(location[0], location[1] + shift)
    upper.setPlacementStatus("FIRM")
    if rect(upper.getBBox()).yMin() != new.yMin():
        fail(f"{plain(upper.getName())} did not move to {um(new.yMin()):.3f}")

# Every other cell stays where release 2.2 put it, with its own master
moved_names = {upper.getName() for upper, _, _ in moved}
for inst in block.getInsts():
    if inst.getName() in moved_names:
        continue
    if released.get(inst.getName()) != (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()):
        fail(f"cell {plain(inst.getName())} changed")
if len(list(block.getInsts())) != len(instances):
    fail("the ECO added or removed a cell")

# Route the nets again, with the clock trunk as in the earlier ECOs
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        touch(net, "trunk")
for net, _ in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"r23: {len(touched)} nets rerouted")
tcl("global_route -end_incremental")
route = f"detailed_route -output_drc {out}/10_drt_violations.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1"
tcl(route)


# A gate input over the antenna ratio gets a free spare diode beside it, connected by metal alone
def antenna_pins():
    report = f"{out}/10_drt_antennas.rpt"
    tcl(f"check_antennas -report_file {report}")
    found_pins, net, pin = [], None, None
    for line in open(report):
        found = re.match(r"Net:\s*(\S+)", line)
        if found:
            net = plain(found.group(1))
            continue
        found = re.match(r"\s+Pin:\s*(\S+)", line)
        if found:
            pin = plain(found.group(1))
        if "VIOLATED" in line and net is not None and pin is not None and (net, pin) not in found_pins:
            found_pins.append((net, pin))
    return found_pins


by_name = {plain(inst.getName()): inst for inst in block.getInsts()}
diodes = [inst for name, inst in by_name.items() if name.startswith("spare_") and inst.getMaster().getName() == "sg13g2_antennanp"
          and inst.findITerm("A").getNet() is None]
used = []
for round in range(1, ANTENNA_ROUNDS + 1):
    count = int(tcl("check_antennas") or 0)
    print(f"r23: antenna round {round}: {count} violations")
    if count == 0:
        break
    found_pins = antenna_pins()
    if not found_pins:
        fail(f"check_antennas reports {count} violations that the report does not name")
    tcl("global_route -start_incremental")
    for net_name, pin in found_pins:
        net = block.findNet(net_name)
        gate = by_name.get(plain(pin.rsplit("/", 1)[0]))
        if net is None or gate is None or not diodes:
            fail(f"antenna violation on {net_name} at {pin}: no net, gate or free spare diode")
        box = rect(gate.getBBox())
        diodes.sort(key=lambda d: abs(rect(d.getBBox()).xMin() - box.xMin()) + abs(rect(d.getBBox()).yMin() - box.yMin()))
        diode = diodes.pop(0)
        diode.setDoNotTouch(False)
        net.setDoNotTouch(False)
        diode.findITerm("A").connect(net)
        diode.setDoNotTouch(True)
        used.append(plain(diode.getName()))
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        spot = rect(diode.getBBox())
        print(f"r23: antenna round {round}: {plain(diode.getName())} at ({um(spot.xMin()):.1f}, {um(spot.yMin()):.1f}) um "
              f"on {net_name}, {um(abs(spot.xMin() - box.xMin()) + abs(spot.yMin() - box.yMin())):.1f} um from {pin}")
    tcl("global_route -end_incremental")
    tcl(route)
antennas = int(tcl("check_antennas") or 0)
print(f"r23: {antennas} antenna violations")

violations = 0
if os.path.exists(f"{out}/10_drt_violations.rpt"):
    violations = len(re.findall(r"^violation type", open(f"{out}/10_drt_violations.rpt").read(), re.M))
print(f"r23: {violations} routing violations")
with open(f"{out}/spares_used.txt", "w") as listing:
    listing.write(open(f"{release}/spares_used.txt").read() + "".join(f"{name}\n" for name in used))
with open(f"{out}/rerouted.txt", "w") as listing:
    listing.write("".join(f"{plain(name)} {why}\n" for name, (_, why) in sorted(touched.items())))
if antennas != 0 or violations != 0:
    design.writeDb(f"{out}/10_drt_failed.odb")
    fail("antenna or routing violations remain (database in 10_drt_failed.odb)")
design.writeDb(f"{out}/10_drt.odb")
print("r23: wrote the routed database")

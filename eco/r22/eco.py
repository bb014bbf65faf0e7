# Metal-only ECO of release 2.2
import os
import re

import odb
from openroad import Design, Tech

release = os.environ["RELEASE_DIR"]
out = os.environ["R22_ECO_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{release}/11_final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
FANOUT = 8


def fail(message):
    raise SystemExit(f"r22: {message}: FAIL")


def plain(name):
    return name.replace("\\", "")


# Start the incremental route before the netlist changes
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
adjustments = os.environ["GRT_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

instances = {plain(inst.getName()): inst for inst in block.getInsts()}
released = {name: (inst.getMaster().getName(), inst.getLocation()) for name, inst in instances.items()}
print(f"r22: {len(instances)} instances in {release}/11_final.odb")


def find_inst(name):
    inst = instances.get(name)
    if inst is None:
        fail(f"no instance {name} in the release")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{plain(inst.getName())}/{pin} is not connected")
    return iterm.getNet()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Registers and nets that the change reads or feeds. The configuration's capture strobe is the
# net that release 2.1 built on a spare mux2 from request_sync and acknowledge_q.
seen = find_inst("u_chan_if.cfg_seen$_DFF_PN0_")
valid = find_inst("cfg_valid$_DFFE_PN0P_")
status_load = find_inst("u_cdc_stat.u_bundle.load_q$_DFF_PN0_")
status_held = find_inst("u_cdc_stat.u_bundle.held_q[4]$_DFFE_PP_")
valid_q = pin_net(valid, "Q")
seen_q = pin_net(seen, "Q")
if pin_net(seen, "D").getName() != valid_q.getName():
    fail("the data input of cfg_seen is not cfg_valid")
capture = block.findNet("r21_config_capture")
if capture is None or driver(capture) is None:
    fail("release 2.1's capture strobe r21_config_capture is missing")

# The status bit CFG_VALID is loaded by o21ai(load, ~held, nand(load, cfg_valid)): find the nand
status_d = driver(pin_net(status_held, "D"))
if status_d is None or not status_d.getInst().getMaster().getName().startswith("sg13g2_o21ai"):
    fail("the data input of the status CFG_VALID register is not driven by an o21ai")
status_nand = driver(pin_net(status_d.getInst(), "B1"))
if status_nand is None or not status_nand.getInst().getMaster().getName().startswith("sg13g2_nand2"):
    fail("the load term of the status CFG_VALID register is not a nand2")
nand_pins = {pin: pin_net(status_nand.getInst(), pin).getName() for pin in ("A", "B")}
load_q = pin_net(status_load, "Q").getName()
valid_pin = [pin for pin, net in nand_pins.items() if net == valid_q.getName()]
if len(valid_pin) != 1 or load_q not in nand_pins.values():
    fail(f"the load term of the status CFG_VALID register reads {nand_pins}, not load_q and cfg_valid")
print(f"r22: CFG_VALID's load term is {plain(status_nand.getInst().getName())}, cfg_valid on its pin {valid_pin[0]}")

# Spare gates with their output unconnected
free = {}
for name, inst in instances.items():
    if not name.startswith("spare_") or inst.getMaster().getName() != "sg13g2_mux2_1":
        continue
    if any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
        continue
    free.setdefault(inst.getMaster().getName(), []).append(inst)
print("r22: free spares " + ", ".join(f"{master} {len(cells)}" for master, cells in sorted(free.items())))

touched = {}


def touch(net):
    if not net.isSpecial():
        touched[net.getName()] = net


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        touch(old)
        iterm.disconnect()
    iterm.connect(net)
    touch(net)


# cfg_seen holds between captures and takes cfg_valid at each: D = capture ? cfg_valid : cfg_seen
cells = free.get("sg13g2_mux2_1", [])
if not cells:
    fail("no free spare sg13g2_mux2_1")
cells.sort(key=lambda inst: distance(center(inst), center(seen)))
hold = cells[0]
print(f"r22: spare {plain(hold.getName())} (sg13g2_mux2_1) at ({center(hold)[0] / dbu:.1f}, {center(hold)[1] / dbu:.1f}) um, "
      f"{distance(center(hold), center(seen)) / dbu:.1f} um from cfg_seen")
hold.setDoNotTouch(False)
seen_d = odb.dbNet_create(block, "r22_cfg_seen_d")
if seen_d is None:
    fail("net r22_cfg_seen_d exists")
for pin, net in (("A0", seen_q), ("A1", valid_q), ("S", capture), ("X", seen_d)):
    connect(hold, pin, net)
connect(seen, "D", seen_d)

# The status bit CFG_VALID takes cfg_seen in place of cfg_valid
connect(status_nand.getInst(), valid_pin[0], seen_q)

# Keep the used gate and its tie net out of later repairs, as release 2.0 kept every spare
hold.setDoNotTouch(True)
for net in touched.values():
    if re.match(r"spare_.*_tie(lo|hi)_\d+_net$", net.getName()):
        net.setDoNotTouch(True)

# Every cell must stay where release 2.1 put it, with its own master
for name, inst in instances.items():
    if released[name] != (inst.getMaster().getName(), inst.getLocation()):
        fail(f"cell {name} changed")
if len(list(block.getInsts())) != len(instances):
    fail("the ECO added or removed a cell")
for net in touched.values():
    if len(loads(net)) > FANOUT:
        fail(f"net {net.getName()} has {len(loads(net))} loads")
print(f"r22: netlist changed on {len(touched)} nets: {', '.join(sorted(touched))}")

# Route the changed nets again, with the clock trunk for the reason given in release 2.1's script
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        touch(net)
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"r22: {len(touched)} nets rerouted")
tcl("global_route -end_incremental")
tcl(f"detailed_route -output_drc {out}/10_drt_violations.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1")

# Antenna violations have no repair here, because a single gate's short new wires should make none
antennas = int(tcl("check_antennas") or 0)
print(f"r22: {antennas} antenna violations")
if antennas != 0:
    fail("antenna violations on the rerouted nets")

# Report the routing violations and write the routed database
violations = 0
if os.path.exists(f"{out}/10_drt_violations.rpt"):
    violations = len(re.findall(r"^violation type", open(f"{out}/10_drt_violations.rpt").read(), re.M))
print(f"r22: {violations} routing violations")
with open(f"{out}/spares_used.txt", "w") as listing:
    listing.write(open(f"{release}/spares_used.txt").read() + f"{plain(hold.getName())}\n")
design.writeDb(f"{out}/10_drt.odb")
print("r22: wrote the routed database")

# Metal-only ECO of release 2.1
import os
import re

import odb
from openroad import Design, Tech

release = os.environ["RELEASE_DIR"]
out = os.environ["R21_ECO_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{release}/11_final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
FANOUT = 8
ANTENNA_ROUNDS = 3


def fail(message):
    raise SystemExit(f"r21: {message}: FAIL")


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
print(f"r21: {len(instances)} instances in {release}/11_final.odb")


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


def centroid(insts):
    points = [center(inst) for inst in insts]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def um(value):
    return value / dbu


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Registers that the change reads or feeds, by their synthesized names. Flops whose reset value is 1
# are mapped to reset-0 flops with their data inverted, so their Q is the register's complement.
status_request = find_inst("u_cdc_stat.u_bundle.request_q$_DFFE_PN0P_")
status_acknowledge = find_inst("u_cdc_stat.u_bundle.acknowledge_sync$_DFF_PN1_")
config_request = find_inst("u_cdc_cfg.u_bundle.request_sync$_DFF_PN0_")
config_acknowledge = find_inst("u_cdc_cfg.u_bundle.acknowledge_q$_DFFE_PN0P_")
history = find_inst("end_ack$_DFF_PN1_")
busy_held = find_inst("u_cdc_stat.u_bundle.held_q[7]$_DFFE_PP_")
bist_start = find_inst("bist_start$_DFF_PN0_")
bist_request = find_inst("bist_request$_DFF_PN0_")
bist_pending = find_inst("u_seq.pending_q$_DFFE_PN0P_")

# Find the term of BIST_BUSY's load mux that carries no request and nothing pending: the
# status register's data input is a22oi(~load, ~held, ~(request | pending), ~(busy | ~load))
busy_mux = driver(pin_net(busy_held, "D"))
if busy_mux is None or not busy_mux.getInst().getMaster().getName().startswith("sg13g2_a22oi"):
    fail("the data input of the status BIST_BUSY register is not driven by an a22oi")
idle_term = pin_net(busy_mux.getInst(), "B1")
idle_gate = driver(idle_term)
if idle_gate is None or not idle_gate.getInst().getMaster().getName().startswith("sg13g2_nor2"):
    fail("the pending term of BIST_BUSY is not a nor2")
idle_inputs = {pin_net(idle_gate.getInst(), pin).getName() for pin in ("A", "B")}
expected = {pin_net(bist_request, "Q").getName(), pin_net(bist_pending, "Q").getName()}
if idle_inputs != expected:
    fail(f"the pending term of BIST_BUSY reads {sorted(idle_inputs)}, not {sorted(expected)}")
print(f"r21: BIST_BUSY's pending term is {idle_term.getName()} from {plain(idle_gate.getInst().getName())}")

# Branches of the core reset tree: the reset pins' nets whose buffers lead back to core_rst_n
def reset_root(net):
    for _ in range(20):
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return net.getName()
        net = source.getInst().findITerm("A").getNet()
    return None


core_resets = {}
for inst in block.getInsts():
    iterm = inst.findITerm("RESET_B")
    net = iterm.getNet() if iterm is not None else None
    if net is not None and net.getName() not in core_resets and reset_root(net) == "core_rst_n":
        core_resets[net.getName()] = net
if reset_root(pin_net(history, "RESET_B")) != "core_rst_n":
    fail("the history bit's reset does not lead back to core_rst_n")
print(f"r21: {len(core_resets)} branches of the core reset tree")


# Take the core reset from the branch with room that passes nearest, so that the new reset wire
# stays short
def near_reset(inst):
    here = center(inst)
    best = None
    for net in core_resets.values():
        if len(loads(net)) >= FANOUT:
            continue
        reach = min(distance(here, center(iterm.getInst())) for iterm in net.getITerms())
        if best is None or reach < best[0]:
            best = (reach, net)
    if best is None:
        fail("no branch of the core reset has room")
    print(f"r21: reset of {plain(inst.getName())} from {best[1].getName()}, {um(best[0]):.1f} um away, "
          f"{len(loads(best[1]))} loads before")
    return best[1]


# Spare cells: gates with their output unconnected, flops with D on a tie
def clock_root(net):
    for _ in range(40):
        name = net.getName()
        if name in ("clk_core", "pclk_int"):
            return name
        source = driver(net)
        if source is None:
            return name
        inputs = [iterm for iterm in source.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("A", "CLK")]
        if not clock_inputs:
            return name
        net = clock_inputs[0].getNet()
    return None


core_clock = clock_root(pin_net(history, "CLK"))
print(f"r21: core registers of the change are clocked from {core_clock}")
free = {}
for name, inst in instances.items():
    if not name.startswith("spare_"):
        continue
    master = inst.getMaster().getName()
    if master == "sg13g2_sdfrbpq_1":
        data = pin_net(inst, "D")
        if not data.getName().endswith("_net") or "tielo" not in data.getName():
            continue
        if clock_root(pin_net(inst, "CLK")) != core_clock:
            continue
    elif master.startswith("sg13g2_tie"):
        continue
    else:
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(iterm.getNet() is not None for iterm in outputs):
            continue
    free.setdefault(master, []).append(inst)
print("r21: free spares " + ", ".join(f"{master} {len(cells)}" for master, cells in sorted(free.items())))


used = []


def take_spare(master, near):
    cells = free.get(master, [])
    if not cells:
        fail(f"no free spare {master}")
    cells.sort(key=lambda inst: distance(center(inst), near))
    inst = cells.pop(0)
    used.append(inst)
    print(f"r21: spare {plain(inst.getName())} ({master}) at ({um(center(inst)[0]):.1f}, {um(center(inst)[1]):.1f}) um, "
          f"{um(distance(center(inst), near)):.1f} um from its registers")
    return inst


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


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists")
    touch(net)
    return net


def use_gate(master, near, inputs, output):
    inst = take_spare(master, near)
    inst.setDoNotTouch(False)
    for pin, net in inputs.items():
        connect(inst, pin, net)
    connect(inst, [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal()][0], output)
    return inst


# Registers of the end command's hold: ack_taken and end_armed, on spare flops near the
# crossings and the history bit
anchor = centroid([status_request, status_acknowledge, config_request, config_acknowledge, history])
ack_taken = take_spare("sg13g2_sdfrbpq_1", anchor)
end_armed = take_spare("sg13g2_sdfrbpq_1", anchor)
for flop in (ack_taken, end_armed):
    connect(flop, "RESET_B", near_reset(flop))
ack_taken_q = pin_net(ack_taken, "Q")
end_armed_q = pin_net(end_armed, "Q")

# ack_taken takes the status transfer's acknowledge: D = ack_taken | (request_q & acknowledge_sync)
status_taken = new_net("r21_status_taken")
use_gate("sg13g2_mux2_1", centroid([status_request, status_acknowledge]),
         {"A0": pin_net(status_request, "Q"), "S": pin_net(status_acknowledge, "Q")}, status_taken)
ack_taken_or = new_net("r21_ack_taken_n")
use_gate("sg13g2_nor2_1", center(ack_taken), {"A": ack_taken_q, "B": status_taken}, ack_taken_or)
ack_taken_d = new_net("r21_ack_taken_d")
use_gate("sg13g2_inv_2", center(ack_taken), {"A": ack_taken_or}, ack_taken_d)
connect(ack_taken, "D", ack_taken_d)

# end_armed takes the first configuration capture after that:
# D = end_armed | (ack_taken & request_sync & ~acknowledge_q)
config_capture = new_net("r21_config_capture")
use_gate("sg13g2_mux2_1", centroid([config_request, config_acknowledge]),
         {"A0": pin_net(config_request, "Q"), "S": pin_net(config_acknowledge, "Q")}, config_capture)
end_armed_n = new_net("r21_end_armed_n")
use_gate("sg13g2_a21oi_1", center(end_armed), {"A1": ack_taken_q, "A2": config_capture, "B1": end_armed_q}, end_armed_n)
end_armed_d = new_net("r21_end_armed_d")
use_gate("sg13g2_inv_2", center(end_armed), {"A": end_armed_n}, end_armed_d)
connect(end_armed, "D", end_armed_d)

# The history bit keeps its value until armed. Its Q is the bit's complement, and its data input
# the complement of the received END_REQ, so the hold selects Q itself.
history_d = pin_net(history, "D")
history_next = new_net("r21_history_d")
use_gate("sg13g2_mux2_1", center(history), {"A0": pin_net(history, "Q"), "A1": history_d, "S": end_armed_q}, history_next)
connect(history, "D", history_next)

# BIST_BUSY also counts the start pulse: the pending term goes low while bist_start is high
idle_next = new_net("r21_bist_idle")
use_gate("sg13g2_mux2_1", center(busy_mux.getInst()), {"A0": idle_term, "S": pin_net(bist_start, "Q")}, idle_next)
connect(busy_mux.getInst(), "B1", idle_next)

# Keep the used gates and their tie nets out of later repairs, as release 2.0 kept every spare
for inst in used:
    if inst.getMaster().getName() != "sg13g2_sdfrbpq_1":
        inst.setDoNotTouch(True)
for net in touched.values():
    if re.match(r"spare_.*_tie(lo|hi)_\d+_net$", net.getName()):
        net.setDoNotTouch(True)
with open(f"{out}/spares_used.txt", "w") as listing:
    listing.write("".join(f"{plain(inst.getName())}\n" for inst in used))

# Every cell must stay where release 2.0 put it, with its own master
for name, inst in instances.items():
    if released[name] != (inst.getMaster().getName(), inst.getLocation()):
        fail(f"cell {name} changed")
if len(list(block.getInsts())) != len(instances):
    fail("the ECO added or removed a cell")
for net in touched.values():
    if len(loads(net)) > FANOUT:
        fail(f"net {net.getName()} has {len(loads(net))} loads")
print(f"r21: netlist changed on {len(touched)} nets, no cell added, moved or resized")

# Route the changed nets again. The clock trunk goes with them, as in the timing ECO rounds:
# read back from the database, its double-width wires show router violations that partial
# rerouting leaves in pieces.
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        touch(net)
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"r21: {len(touched)} nets rerouted")
tcl("global_route -end_incremental")
route = f"detailed_route -output_drc {out}/10_drt_violations.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1"
tcl(route)


# Connect a spare diode beside each gate input over the antenna ratio, then route its net again
def antenna_pins():
    report = f"{out}/10_drt_antennas.rpt"
    tcl(f"check_antennas -report_file {report}")
    pins = []
    net = None
    pin = None
    for line in open(report):
        found = re.match(r"Net:\s*(\S+)", line)
        if found:
            net = plain(found.group(1))
            continue
        found = re.match(r"\s+Pin:\s*(\S+)", line)
        if found:
            pin = plain(found.group(1))
        if "VIOLATED" in line and net is not None and pin is not None and (net, pin) not in pins:
            pins.append((net, pin))
    return pins


for round in range(1, ANTENNA_ROUNDS + 1):
    count = int(tcl("check_antennas") or 0)
    if count == 0:
        break
    pins = antenna_pins()
    if not pins:
        fail(f"check_antennas reports {count} violations that the report does not name")
    tcl("global_route -start_incremental")
    for net_name, pin in pins:
        net = block.findNet(net_name)
        inst = instances.get(plain(pin.rsplit("/", 1)[0]))
        if net is None or inst is None:
            fail(f"antenna violation on {net_name} at {pin} not found in the database")
        diode = take_spare("sg13g2_antennanp", center(inst))
        diode.setDoNotTouch(False)
        net.setDoNotTouch(False)
        diode.findITerm("A").connect(net)
        diode.setDoNotTouch(True)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        print(f"r21: antenna round {round}: {plain(diode.getName())} on {net_name} beside {pin}")
    tcl("global_route -end_incremental")
    tcl(route)
if int(tcl("check_antennas") or 0) != 0:
    fail("antenna violations remain")

# Report the routing violations and write the routed database
violations = 0
if os.path.exists(f"{out}/10_drt_violations.rpt"):
    violations = len(re.findall(r"^violation type", open(f"{out}/10_drt_violations.rpt").read(), re.M))
print(f"r21: {violations} routing violations")
for name, inst in instances.items():
    if released[name] != (inst.getMaster().getName(), inst.getLocation()):
        fail(f"cell {name} changed")
with open(f"{out}/spares_used.txt", "w") as listing:
    listing.write("".join(f"{plain(inst.getName())}\n" for inst in used))
design.writeDb(f"{out}/10_drt.odb")
print("r21: wrote the routed database")

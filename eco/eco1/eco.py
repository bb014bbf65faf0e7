# ECO eco1 on the routed layout of release 1.0
import json
import math
import os
import re

import odb
from openroad import Design, Tech

release = os.environ["RELEASE_DIR"]
out = os.environ["ECO1_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{release}/11_final.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
patch = json.load(open(f"{out}/patch.json"))
FANOUT = 8


def fail(message):
    raise SystemExit(f"eco1: {message}: FAIL")


def plain(name):
    return name.replace("\\", "")


instances = {plain(inst.getName()): inst for inst in block.getInsts()}
released = {name: (inst.getMaster().getName(), inst.getLocation()) for name, inst in instances.items()}
print(f"eco1: {len(instances)} instances in {release}/11_final.odb")


def find_inst(name):
    inst = instances.get(name)
    if inst is None:
        fail(f"no instance {name} in the release")
    return inst


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_buffer(inst):
    return re.match(r"sg13g2_buf_\d+$", inst.getMaster().getName()) is not None


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]


def driver_inst(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Take fill out and start the incremental route before any edit, so that the router sees every
# net that the edits touch
tcl("remove_fillers")
tcl(f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
adjustments = os.environ["GRT_ADJUSTMENTS"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")

# Trace the chains from each scan input through flops and the buffers and delay cells between them
def next_scan_pins(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in loads(current):
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
                pending.append(inst.findITerm("X").getNet())
    return found


chains = []
for index in range(int(os.environ["SCAN_CHAINS"])):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    members = []
    while True:
        pins = next_scan_pins(net)
        if not pins:
            break
        if len(pins) != 1:
            fail(f"chain {index} branches after {len(members)} flops")
        members.append(pins[0].getInst())
        net = pins[0].getInst().findITerm("Q").getNet()
    chains.append(members)
lengths = [len(chain) for chain in chains]
print(f"eco1: chains of {' '.join(map(str, lengths))} flops")

# Anchor each reference to the release: the cell that drives it, or the port
def anchor(reference):
    kind, value = next(iter(reference.items()))
    if kind == "pin":
        return center(find_inst(value.split("/")[0]))
    if kind == "old_d":
        return center(find_inst(value))
    if kind == "port":
        bterm = block.findBTerm(value)
        if bterm is None:
            fail(f"no port {value}")
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if kind == "net_name":
        net = block.findNet(value)
        if net is None:
            fail(f"no net {value} in the release")
        return center(driver_inst(net))
    return None


# Place each new cell at the mean of what it connects to, new cells included, in a few passes
cells = patch["cells"]
by_net = {}
for cell in cells:
    for pin, reference in cell["pins"].items():
        if "net" in reference:
            by_net.setdefault(reference["net"], []).append(cell["name"])
anchors = {}
for cell in cells:
    anchors[cell["name"]] = [point for point in (anchor(reference) for reference in cell["pins"].values()) if point]
for item in patch["rewire"]:
    for name in by_net.get(item["net"]["net"], []):
        anchors[name].append(center(find_inst(item["inst"])))
everything = [point for points in anchors.values() for point in points]
start = (sum(p[0] for p in everything) // len(everything), sum(p[1] for p in everything) // len(everything))
target = {cell["name"]: start for cell in cells}
for _ in range(40):
    for cell in cells:
        points = list(anchors[cell["name"]])
        for reference in cell["pins"].values():
            if "net" in reference:
                points += [target[other] for other in by_net[reference["net"]] if other != cell["name"]]
        if points:
            target[cell["name"]] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

# Create the cells, each flip-flop as its mux-scan twin
scan_twin = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
created = {}
for cell in cells:
    master_name = scan_twin.get(cell["master"], cell["master"])
    master = design.getTech().getDB().findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, cell["name"].replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"cannot create {cell['name']}")
    x, y = target[cell["name"]]
    inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)
    inst.setPlacementStatus("PLACED")
    created[cell["name"]] = inst
flops = [created[cell["name"]] for cell in cells if cell["master"] in scan_twin]
print(f"eco1: {len(created)} cells created, {len(flops)} of them scan flip-flops")

# New nets
new_nets = {}


def new_net(name):
    if name not in new_nets:
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        new_nets[name] = net
    return new_nets[name]


# Tap a buffered net at the branch nearest the new load that has room under the fanout limit.
# A port's own net is left alone, because the port drives only its input buffer.


def branches(root):
    found = [root]
    index = 0
    while index < len(found):
        for iterm in loads(found[index]):
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("X").getNet()
                if output is not None and output not in found:
                    found.append(output)
        index += 1
    return found


# Where every branch is full, a new buffer on the nearest branch takes over that branch's load
# nearest the new one and has room for seven more
def split(root, point, skip_root):
    candidates = []
    for net in branches(root):
        if skip_root and net == root:
            continue
        for iterm in loads(net):
            released_load = plain(iterm.getInst().getName()) in released
            candidates.append((released_load, distance(point, center(iterm.getInst())), net.getId(), net, iterm))
    if not candidates:
        fail(f"no branch of {root.getName()} to split")
    _, gap, _, net, moved = min(candidates, key=lambda item: item[:3])
    name = f"eco1_split_{len(splits)}"
    buffer = odb.dbInst_create(block, design.getTech().getDB().findMaster("sg13g2_buf_2"), name)
    buffer.setLocation(*point)
    buffer.setPlacementStatus("PLACED")
    created[name] = buffer
    splits.append(name)
    output = new_net(f"{name}_net")
    moved.disconnect()
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(output)
    moved.connect(output)
    print(f"eco1: {root.getName()} full, {name} takes {moved.getInst().getName()}/{moved.getMTerm().getName()} off {net.getName()}")
    return (gap, output)


splits = []


def tap(root, point, skip_root=False):
    best = None
    for net in branches(root):
        if skip_root and net == root:
            continue
        if len(loads(net)) >= FANOUT:
            continue
        places = [center(iterm.getInst()) for iterm in net.getITerms()]
        gap = min(distance(point, place) for place in places)
        if best is None or gap < best[0]:
            best = (gap, net)
    if best is None:
        best = split(root, point, skip_root)
    return best[1]


def source_net(reference, point):
    kind, value = next(iter(reference.items()))
    if kind == "net":
        return new_net(value)
    if kind == "pin":
        name, pin = value.split("/")
        net = find_inst(name).findITerm(pin).getNet()
        return tap(net, point)
    if kind == "port":
        return tap(block.findBTerm(value).getNet(), point, skip_root=True)
    if kind == "net_name":
        return tap(block.findNet(value), point)
    if kind == "old_d":
        return find_inst(value).findITerm("D").getNet()
    fail(f"reference {reference} has no net")


# Connect the data pins; resets tied high and clocks come after
tied = []
clocked = []
for cell in cells:
    inst = created[cell["name"]]
    point = center(inst)
    for pin, reference in cell["pins"].items():
        if "tie" in reference:
            if reference["tie"] != 1 or pin != "RESET_B":
                fail(f"unexpected tie on {cell['name']}/{pin}")
            tied.append(inst)
            continue
        if "clock" in reference:
            clocked.append((inst, reference["clock"]))
            continue
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"no pin {pin} on {cell['name']}")
        iterm.connect(source_net(reference, point))

# Move the changed registers' data inputs to the read patch
for item in patch["rewire"]:
    iterm = find_inst(item["inst"]).findITerm(item["pin"])
    iterm.disconnect()
    iterm.connect(new_net(item["net"]["net"]))
print(f"eco1: {len(patch['rewire'])} register inputs moved to the read patch")

# Tie the resets of registers without one, eight to a tie cell
tiehi = design.getTech().getDB().findMaster("sg13g2_tiehi")
tied.sort(key=lambda inst: center(inst))
for group in range(0, len(tied), FANOUT):
    members = tied[group:group + FANOUT]
    x = sum(center(inst)[0] for inst in members) // len(members)
    y = sum(center(inst)[1] for inst in members) // len(members)
    name = f"eco1_tie_{group // FANOUT}"
    tie = odb.dbInst_create(block, tiehi, name)
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    created[name] = tie
    net = new_net(f"{name}_net")
    tie.findITerm("L_HI").connect(net)
    for inst in members:
        inst.findITerm("RESET_B").connect(net)
print(f"eco1: {len(tied)} resets tied high by {math.ceil(len(tied) / FANOUT)} tie cells")

# Clock each new register from the nearest leaf of its own clock that has room. The leaves of a
# clock are those of the release's registers that the synthesized netlist clocks from it directly.
leaves = {}
for clock, names in patch["clock_groups"].items():
    nets = {}
    for name in names:
        net = find_inst(name).findITerm("CLK").getNet()
        nets[net.getId()] = net
    leaves[clock] = list(nets.values())
clock_nets = set()
for inst, clock in clocked:
    point = center(inst)
    best = None
    for net in leaves[clock]:
        if len(loads(net)) >= FANOUT:
            continue
        gap = distance(point, center(driver_inst(net)))
        if best is None or gap < best[0]:
            best = (gap, net)
    if best is None:
        fail(f"no leaf of {clock} with room for {inst.getName()}")
    inst.findITerm("CLK").connect(best[1])
    clock_nets.add(best[1].getName())
print(f"eco1: {len(clocked)} registers on {len(clock_nets)} clock leaves")

# Scan enable
scan_enable = block.findBTerm("scan_en").getNet()
for inst in flops:
    inst.findITerm("SCE").connect(tap(scan_enable, center(inst)))


# Share the new flops out so that the chains stay within one flop of each other. Every chain ends
# at the scan outputs on the north edge beside the new logic, so each chain's share goes in at its
# tail, between its last flop and its output buffer, where the long wire from the chain's stripe
# is already driven by that last flop. Each share ends on a clk_core flop, as every chain must, and
# a hop between the clk_core and the pclk trees, which shift mode times on one clock, gets a delay cell.
total = sum(lengths) + len(flops)
final = {index: total // len(chains) for index in range(len(chains))}
for index in sorted(range(len(chains)), key=lambda index: lengths[index])[:total % len(chains)]:
    final[index] += 1
room = {index: final[index] - lengths[index] for index in range(len(chains))}
if min(room.values()) < 2:
    fail("the chains are too far apart to balance")
clock_of = {inst.getName(): clock for inst, clock in clocked}
core = sorted((inst for inst in flops if clock_of[inst.getName()] == "clk_core"), key=lambda inst: center(inst)[0])
other = sorted((inst for inst in flops if clock_of[inst.getName()] != "clk_core"), key=lambda inst: center(inst)[0])
groups = {index: [] for index in range(len(chains))}
for index in reversed(range(len(chains))):
    while other and len(groups[index]) < room[index] - 1:
        groups[index].append(other.pop())
for index in range(len(chains)):
    while len(groups[index]) < room[index]:
        groups[index].append(core.pop(0))
if core or other:
    fail("new flops left over after sharing them out")
delays = 0
for index, chain in enumerate(chains):
    last = chain[-1]
    tail = next_scan_pins(last.findITerm("Q").getNet())
    output = block.findBTerm(f"scan_out[{index}]")
    buffer = driver_inst(output.getNet())
    if tail or buffer is None or not is_buffer(buffer):
        fail(f"chain {index} does not end in an output buffer")
    end = buffer.findITerm("A")
    net = end.getNet()
    end.disconnect()
    previous = clock_of.get(last.getName(), "clk_core")
    for inst in groups[index] + [buffer]:
        clock = clock_of.get(inst.getName(), "clk_core")
        if clock != previous:
            delay = odb.dbInst_create(block, design.getTech().getDB().findMaster("sg13g2_dlygate4sd3_1"),
                                      f"eco1_scan_delay_{delays}")
            delay.setLocation(*center(inst))
            delay.setPlacementStatus("PLACED")
            created[delay.getName()] = delay
            delayed = new_net(f"eco1_scan_delay_{delays}_net")
            delay.findITerm("A").connect(net)
            delay.findITerm("X").connect(delayed)
            net = delayed
            delays += 1
        if inst is buffer:
            end.connect(net)
            break
        inst.findITerm("SCD").connect(net)
        net = inst.findITerm("Q").getNet()
        if net is None:
            net = new_net(f"eco1_scan_{len(new_nets)}")
            inst.findITerm("Q").connect(net)
        previous = clock
    chains[index] = chain + groups[index]
print(f"eco1: chains now of {' '.join(str(len(chain)) for chain in chains)} flops, {delays} delay cells between clock trees")

# Buffer the new nets that the synthesized netlist gives more loads than the fanout limit, in
# groups of nearby loads
fanout_buffers = 0
pending = sorted(new_nets.values(), key=lambda net: net.getName())
while pending:
    net = pending.pop(0)
    sinks = sorted(loads(net), key=lambda iterm: center(iterm.getInst()))
    if len(sinks) <= FANOUT:
        continue
    groups = math.ceil(len(sinks) / (FANOUT - 1))
    size = math.ceil(len(sinks) / groups)
    for start in range(0, len(sinks), size):
        members = sinks[start:start + size]
        x = sum(center(iterm.getInst())[0] for iterm in members) // len(members)
        y = sum(center(iterm.getInst())[1] for iterm in members) // len(members)
        name = f"eco1_fanout_{fanout_buffers}"
        buffer = odb.dbInst_create(block, design.getTech().getDB().findMaster("sg13g2_buf_2"), name)
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        created[name] = buffer
        output = new_net(f"{name}_net")
        for iterm in members:
            iterm.disconnect()
            iterm.connect(output)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(output)
        fanout_buffers += 1
    pending.append(net)
print(f"eco1: {fanout_buffers} buffers on new nets over the fanout limit of {FANOUT}")

for name, inst in created.items():
    for iterm in inst.getITerms():
        if iterm.getNet() is None and iterm.isInputSignal():
            fail(f"pin {name}/{iterm.getMTerm().getName()} left open")

# Legalize the new cells with fill taken out and every released cell locked
locked = []
for inst in block.getInsts():
    if plain(inst.getName()) in released and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")

# Time the new paths on the placement's estimate, with scan_en free so that the scan hops are timed
# too, and put a delay cell ahead of each new endpoint short of hold
tcl("source flow/common.tcl")
tcl("read_corners")
tcl(f"set_dont_use {{{os.environ['DONT_USE']}}}")
tcl("set ::clock_tree_built 1")
tcl(f"source {os.environ['FLOW_SDC']}")
tcl("source flow/layer_rc.tcl")
tcl("estimate_parasitics -placement")
tcl("unset_case_analysis [get_ports scan_en]")
margin = float(os.environ["HOLD_MARGIN"])
endpoints = [f"{inst.getName()}/{pin}" for inst in flops for pin in ("D", "SCD", "RESET_B")]
endpoints += [f"{find_inst(item['inst']).getName()}/{item['pin']}" for item in patch["rewire"]]
hold_cells = 0
for round in range(1, 4):
    short = []
    for pin in endpoints:
        slack = tcl(f"get_property [get_pins {{{pin}}}] slack_min")
        try:
            slack = float(slack)
        except ValueError:
            fail(f"no hold slack at {pin}: {slack}")
        if slack < margin:
            short.append((pin, slack))
    print(f"eco1: hold round {round}, {len(short)} new endpoints under {margin} ns: "
          + " ".join(f"{pin} {slack:.3f}" for pin, slack in short[:8]))
    if not short:
        break
    for pin, slack in short:
        inst = block.findInst(pin.rsplit("/", 1)[0])
        x, y = center(inst)
        name = f"eco1_hold_{hold_cells}"
        tcl(f"insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins {{{pin}}}] "
            f"-location {{{x / dbu} {y / dbu}}} -buffer_name {name} -net_name {name}_net")
        buffer = driver_inst(inst.findITerm(pin.rsplit("/", 1)[1]).getNet())
        if buffer is None or buffer.getMaster().getName() != "sg13g2_dlygate4sd3_1":
            fail(f"hold cell {name} was not inserted")
        created[buffer.getName()] = buffer
        hold_cells += 1
    tcl("estimate_parasitics -placement")
tcl("report_worst_slack -max -digits 3")
tcl("report_worst_slack -min -digits 3")
tcl("report_checks -path_delay max -digits 3")
print(f"eco1: {hold_cells} hold delay cells")
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
moves = [distance(center(inst), target.get(name, center(inst))) / dbu for name, inst in created.items()]
print(f"eco1: new cells legalized, {max(moves):.1f} um from their targets at most")

# Check that no released cell moved or changed
for inst in block.getInsts():
    name = plain(inst.getName())
    if name in released and released[name] != (inst.getMaster().getName(), inst.getLocation()):
        fail(f"released cell {name} moved or changed")

# Route every net on a new cell or a moved pin again
touched = {}
for inst in created.values():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched[net.getId()] = net
# Route the clock trunk afresh as well, as the release's ECO does, since the detailed router's partial
# repair of double-width trunk wires left trunk nets in pieces without a marker
for net in block.getNets():
    if net.getNonDefaultRule() is not None:
        touched[net.getId()] = net
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
print(f"eco1: {len(created)} cells added, {len(touched)} nets to route")
tcl("global_route -end_incremental")
tcl(f"detailed_route -output_drc {out}/10_drt_violations.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1")

# Repair antennas of the new routes, a few rounds at most
for round in range(1, int(os.environ["ECO_ANTENNA_ROUNDS"]) + 1):
    if tcl("check_antennas") in ("0", ""):
        break
    print(f"eco1: antenna repair round {round}")
    tcl("repair_antennas sg13g2_antennanp -iterations 1")
    tcl(f"detailed_route -output_drc {out}/10_drt_violations.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1")
tcl(f"check_antennas -report_file {out}/10_drt_antennas.rpt")

# Fill again and connect the supplies
tcl(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
tcl("global_connect")
tcl("check_placement -verbose")
violations = 0
if os.path.exists(f"{out}/10_drt_violations.rpt"):
    violations = len(re.findall(r"^violation type", open(f"{out}/10_drt_violations.rpt").read(), re.M))
print(f"eco1: {violations} routing violations")
design.writeDb(f"{out}/10_drt.odb")

# Floorplan and scan check of bfw
import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--stage", choices=["place", "final"], default="place")
parser.add_argument("--config", default="flow/config.mk")
parser.add_argument("--reference", help="a database whose outline and macro places and orientations the layout must keep (release 2.0: release 1.0's)")
parser.add_argument("--spares", help="settings of the spare cells (release 2.0: flow/r2.mk); without it the layout must have none")
parser.add_argument("--used", help="spare cells that a metal-only ECO connected, one name a line")
args = parser.parse_args()

failures = []


def judge(item, good, detail):
    print(f"check_floorplan: {item:12s} {'ok' if good else 'FAIL'}  {detail}")
    if not good:
        failures.append(item)


# Flow settings
settings = {}
with open(args.config) as config:
    for line in config:
        found = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
expected = {
    "UTILIZATION": "0.48", "CORE_WIDTH": "2612.64", "CORE_HEIGHT": "2010.96", "DIE_MARGIN": "20", "PIN_CHANNEL": "80", "BAND_HEIGHT": "300",
    "SCAN_CHAINS": "8", "MAX_ROUTING_LAYER": "Metal5", "PIN_LAYER_VERTICAL": "Metal2", "PIN_LAYER_HORIZONTAL": "Metal3",
}
wrong = [f"{key}={settings.get(key)}" for key, value in expected.items() if settings.get(key) != value]
judge("settings", not wrong, ", ".join(wrong) or "floorplan, scan and layer settings as planned")

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / to_dbu


# Outline
width = core.xMax() - core.xMin()
height = core.yMax() - core.yMin()
margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
die_area = um(die.xMax() - die.xMin()) * um(die.yMax() - die.yMin())
judge("outline", abs(width / height - 1.3) < 0.02 and all(20 * to_dbu <= m < 25 * to_dbu for m in margins)
      and abs(um(width) - 2612.64) < 0.01 and abs(um(height) - 2010.96) < 0.01 and die_area <= 5455400,
      f"core {um(width):.2f} x {um(height):.2f} um, ratio {width / height:.3f}, die {die_area:.0f} um2, margins "
      + " ".join(f"{um(m):.2f}" for m in margins))

# Utilization, cells and macros over the core without fill
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
         and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight()


utilization = (sum(map(area, cells)) + sum(map(area, macros))) / (width * height)
low, high = (0.35, 0.47) if args.stage == "place" else (0.0, 0.48)
judge("utilization", low <= utilization <= high,
      f"{100 * utilization:.1f}% with {len(cells)} cells and {len(macros)} macros, {args.stage} band {100 * low:.0f} to {100 * high:.0f}%")


def pin_side(inst):
    box = inst.getBBox()
    ys = [(pin.getBBox().yMin() + pin.getBBox().yMax()) / 2 for pin in inst.getITerms()
          if pin.getSigType() in ("SIGNAL", "CLOCK")]
    return "north" if sum(ys) / len(ys) > (box.yMin() + box.yMax()) / 2 else "south"


# Macros: covariance columns flush west and east in facing pairs, weight macros at the south corners
covariance = [m for m in macros if "_2P_" in m.getMaster().getName()]
weight = [m for m in macros if "_1P_" in m.getMaster().getName()]
problems = []
if len(covariance) != 12 or len(weight) != 2:
    problems.append(f"{len(covariance)} covariance and {len(weight)} weight macros")
for inst in macros:
    box = inst.getBBox()
    if box.getDX() < box.getDY():
        problems.append(f"{inst.getName()} stands upright")
    if box.xMin() % 5 or box.yMin() % 5:
        problems.append(f"{inst.getName()} off the manufacturing grid")
for side, flush in (("west", lambda b: b.xMin() == core.xMin()), ("east", lambda b: b.xMax() == core.xMax())):
    column = sorted((m for m in covariance if flush(m.getBBox())), key=lambda m: -m.getBBox().yMax())
    if len(column) != 6:
        problems.append(f"{len(column)} covariance macros flush {side}")
        continue
    if column[0].getBBox().yMax() != core.yMax():
        problems.append(f"{side} column not flush with the north edge")
    for pair in range(3):
        upper, lower = column[2 * pair], column[2 * pair + 1]
        gap = upper.getBBox().yMin() - lower.getBBox().yMax()
        if pin_side(upper) != "south" or pin_side(lower) != "north" or abs(gap - 80 * to_dbu) > to_dbu:
            problems.append(f"{side} pair {pair} faces {pin_side(upper)}/{pin_side(lower)} across {um(gap):.1f} um")
for inst in weight:
    box = inst.getBBox()
    if box.yMin() != core.yMin() or box.xMin() not in (core.xMin(),) and box.xMax() != core.xMax():
        problems.append(f"{inst.getName()} not at a south corner")
    if pin_side(inst) != "north":
        problems.append(f"{inst.getName()} pins face south")
judge("macros", not problems, "; ".join(problems) or "12 covariance macros in facing pairs, 2 weight macros at the south corners")

# Macro places, orientations and outline of the reference
if args.reference:
    reference_db = odb.dbDatabase.create()
    odb.read_db(reference_db, args.reference)
    reference = reference_db.getChip().getBlock()
    kept = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in reference.getInsts() if inst.getMaster().isBlock()}
    here = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in macros}
    moved = sorted(name for name in set(kept) | set(here) if kept.get(name) != here.get(name))
    same_outline = (reference.getDieArea().ll(), reference.getDieArea().ur(), reference.getCoreArea().ll(), reference.getCoreArea().ur()) == \
        (die.ll(), die.ur(), core.ll(), core.ur())
    judge("reference", not moved and same_outline and kept,
          (f"{len(moved)} macros moved, turned or missing against {args.reference}, first {moved[0]}" if moved else
           f"{len(kept)} macros in place and orientation, die and core as in {args.reference}")
          + ("" if same_outline else ", outline differs"))

# Sample-bus band free of macros under the columns
column = max((6 * m.getMaster().getHeight() + 3 * 80 * to_dbu for m in covariance), default=0)
band_top = core.yMax() - column
band_bottom = max((m.getBBox().yMax() for m in weight), default=core.yMin())
inside = [m.getName() for m in macros if m.getBBox().yMin() < band_top and m.getBBox().yMax() > band_top - 300 * to_dbu]
judge("band", not inside and band_top - band_bottom >= 290 * to_dbu,
      f"{um(band_top - band_bottom):.1f} um free from {um(band_bottom):.1f} to {um(band_top):.1f}"
      + (f", macros inside: {inside}" if inside else ""))

# Pins by interface on their edges, north and south pins between macros
edges = {"north": r"(ch_|apb_|scan_|mbist_).*|test_mode|clk_core|rst_core_n|pclk|presetn",
         "west": r"txs_in_.*", "east": r"txs_out_.*", "south": r"wgt_.*"}
layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
problems = []
signals = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signals += 1
    name = bterm.getName()
    edge = next((e for e, pattern in edges.items() if re.fullmatch(pattern, name)), None)
    pins = list(bterm.getBPins())
    if edge is None or not pins:
        problems.append(f"{name} has no edge or pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            at = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                  "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
            if not at[edge]:
                problems.append(f"{name} off the {edge} edge")
            if box.getTechLayer().getName() not in layers:
                problems.append(f"{name} on {box.getTechLayer().getName()}")
            if edge in ("north", "south") and any(m.getBBox().xMin() <= x <= m.getBBox().xMax() for m in macros
                                                  if (m.getBBox().yMax() == core.yMax()) == (edge == "north")
                                                  and (m.getBBox().yMax() == core.yMax() or m.getBBox().yMin() == core.yMin())):
                problems.append(f"{name} over a macro")
            if edge in ("west", "east") and not band_bottom <= y <= band_top:
                problems.append(f"{name} outside the band")
judge("pins", not problems, "; ".join(problems[:8]) or f"{signals} signal pins on their edges, Metal1 to Metal5")


# Scan chains: trace each from scan_in through SCD and Q to scan_out
def scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def feeds_one_flop(inst):
    net = inst.findITerm("Q").getNet()
    loads = [i for i in net.getITerms() if i.isInputSignal() and i.getMTerm().getName() != "SCD"]
    return len(loads) == 1 and loads[0].getMTerm().getName() == "D" and scan_flop(loads[0].getInst())


def buffered(net):
    """The net and every net behind buffers on it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()][0].getNet()
                if output is not None and output not in nets:
                    nets.append(output)
    return nets


flops = [inst for inst in insts if scan_flop(inst)]
lengths = []
seen = set()
problems = []
for chain in range(int(settings.get("SCAN_CHAINS", "8"))):
    start = block.findBTerm(f"scan_in[{chain}]")
    end = block.findBTerm(f"scan_out[{chain}]")
    net = start.getNet() if start else None
    length = 0
    last = None
    reached = False
    while net is not None:
        nets = buffered(net)
        if end is not None and end.getNet() is not None and end.getNet().getName() in [n.getName() for n in nets]:
            reached = True
        nexts = [i.getInst() for n in nets for i in n.getITerms() if i.getMTerm().getName() == "SCD"]
        if len(nexts) != 1 or nexts[0].getName() in seen:
            break
        last = nexts[0]
        seen.add(last.getName())
        length += 1
        net = last.findITerm("Q").getNet()
    if not reached:
        problems.append(f"chain {chain} does not reach scan_out[{chain}]")
    elif last is not None and feeds_one_flop(last):
        problems.append(f"chain {chain} ends on {last.getName()}, which feeds one flop alone")
    lengths.append(length)
if flops and len(seen) != len(flops):
    problems.append(f"{len(flops) - len(seen)} scan flops in no chain")
if lengths and max(lengths) - min(lengths) > 1:
    problems.append(f"lengths {min(lengths)} to {max(lengths)}")
judge("scan", not problems and len(flops) > 0, "; ".join(problems) or f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")

# Spare cells (release 2.0, doc/spares.rst): named spare_ZONE_INDEX_CELL_K by flow/spares.tcl
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def read_make(path):
    """Assignments of a makefile, lines joined at a trailing backslash."""
    values = {}
    with open(path) as source:
        text = source.read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"^(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            values[found.group(1)] = " ".join(found.group(2).split())
    return values


spare_insts = [inst for inst in insts if re.match(r"spare_[a-z]+_\d+_", inst.getName())]
if not args.spares:
    judge("spares", not spare_insts, f"{len(spare_insts)} spare cells, none planned")
else:
    plan = read_make(args.spares)
    gates = plan["SPARE_GATES"].split()
    template = {gates[k][len("sg13g2_"):]: int(gates[k + 1]) for k in range(0, len(gates), 2)}
    flop_cell = plan["SPARE_FLOP"]
    clusters = {}
    for inst in spare_insts:
        zone, index, kind = re.match(r"spare_([a-z]+)_(\d+)_(.*)_\d+$", inst.getName()).groups()
        clusters.setdefault((zone, index), []).append((kind, inst))
    problems = []
    used = set(open(args.used).read().split()) if args.used else set()
    unknown = used - {inst.getName() for inst in spare_insts}
    if unknown:
        problems.append(f"{len(unknown)} used spares not in the layout, {sorted(unknown)[0]}")
    spread = float(plan["SPARE_SPREAD"]) * to_dbu
    centres = {}
    for (zone, index), members in sorted(clusters.items()):
        name = f"spare_{zone}_{index}"
        counts = {}
        for kind, inst in members:
            counts[kind] = counts.get(kind, 0) + 1
        flop_count = int(plan["SPARE_FLOPS"] if zone in ("grid", "chan") else plan["SPARE_DENSE_FLOPS"])
        wanted = dict(template, flop=flop_count)
        got = {kind: count for kind, count in counts.items() if not kind.startswith("tie")}
        if got != wanted:
            problems.append(f"{name} holds {got}")
        places = [centre(inst) for kind, inst in members]
        cx, cy = sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)
        centres[(zone, index)] = (cx, cy)
        far = [inst.getName() for (kind, inst), (x, y) in zip(members, places) if abs(x - cx) + abs(y - cy) > spread]
        if far:
            problems.append(f"{name}: {len(far)} cells over {plan['SPARE_SPREAD']} um from the cluster, {far[0]}")
        for kind, inst in members:
            master = inst.getMaster().getName()
            if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
                problems.append(f"{inst.getName()} not placed")
            if kind == "flop":
                if master != flop_cell:
                    problems.append(f"{inst.getName()} is {master}")
                ties = {pin: inst.findITerm(pin).getNet() for pin in ("D", "RESET_B")}
                for pin, tie in (("D", "sg13g2_tielo"), ("RESET_B", "sg13g2_tiehi")):
                    net = ties[pin]
                    drivers = [i.getInst().getMaster().getName() for i in net.getITerms() if i.isOutputSignal()] if net else []
                    if inst.getName() in used and pin == "D" and drivers == [tie]:
                        problems.append(f"{inst.getName()} is listed as used but its D is still on {tie}")
                    if drivers != [tie] and inst.getName() not in used:
                        problems.append(f"{inst.getName()}/{pin} not on {tie}")
                clock = inst.findITerm("CLK").getNet()
                if clock is None:
                    problems.append(f"{inst.getName()} has no clock")
                continue
            if not inst.isDoNotTouch():
                problems.append(f"{inst.getName()} is not dont_touch")
            if inst.getName() in used:
                if not any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal() or kind.startswith("antenna")):
                    problems.append(f"{inst.getName()} is listed as used but not connected")
                continue
            if kind.startswith("tie") or kind.startswith("antenna"):
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                drivers = [i.getInst().getMaster().getName() for i in net.getITerms() if i.isOutputSignal()] if net else []
                if drivers != ["sg13g2_tielo"]:
                    problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not tied low")
    grid = sum(1 for zone, index in clusters if zone in ("grid", "chan"))
    dense = len(clusters) - grid
    if grid != int(plan["SPARE_GRID_CLUSTERS"]) or dense != int(plan["SPARE_DENSE_CLUSTERS"]):
        problems.append(f"{grid} grid and channel and {dense} dense clusters, planned {plan['SPARE_GRID_CLUSTERS']} and {plan['SPARE_DENSE_CLUSTERS']}")
    spare_area = sum(map(area, spare_insts)) / to_dbu / to_dbu
    judge("spares", not problems and clusters, "; ".join(problems[:8]) or
          f"{grid} grid and channel and {dense} dense clusters of {len(spare_insts)} cells, {spare_area:.0f} um2, each as planned and within {plan['SPARE_SPREAD']} um")

    # Reach: every register has a cluster within SPARE_REACH; the clusters within SPARE_UNIT_REACH of
    # the APB register file, the status transfer and the sequencer hold a change of eco1's size
    reach = float(plan["SPARE_REACH"]) * to_dbu
    worst = 0
    registers = [inst for inst in flops if not inst.getName().startswith("spare_")]
    points = list(centres.values())
    for inst in registers:
        x, y = centre(inst)
        worst = max(worst, min(abs(x - cx) + abs(y - cy) for cx, cy in points) if points else float("inf"))
    judge("spare reach", worst <= reach, f"every one of {len(registers)} registers within {um(worst):.0f} um of a cluster (Manhattan), limit {plan['SPARE_REACH']} um")
    unit_reach = float(plan["SPARE_UNIT_REACH"]) * to_dbu
    need = dict(zip(("clk_core flop", "pclk flop", "gate", "delay", "diode"), map(int, plan["SPARE_UNIT_NEED"].split())))
    # The units as flow/spares.tcl finds them: cdc_stat, seq with the registers named after its
    # outputs, and the APB register file as every other pclk register
    def clock_root(net):
        for _ in range(64):
            if net is None or net.getName() in ("clk_core", "pclk_int"):
                break
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None:
                return None
            master = driver.getInst().getMaster().getName()
            pin = "CLK" if "lgcp" in master else "A0" if master.startswith("sg13g2_mux2") else "A"
            source = driver.getInst().findITerm(pin)
            net = source.getNet() if source else None
        return net.getName() if net is not None else None

    patterns = {"stat": [r"u_cdc_stat\."], "seq": [r"u_seq\.", r"phase", r"pi_start", r"bist_start", r"wgt_avail"]}

    def unit_of(inst):
        for unit, unit_patterns in patterns.items():
            if any(re.match(p, inst.getName()) for p in unit_patterns):
                return unit
        return "apb" if clock_root(inst.findITerm("CLK").getNet()) == "pclk_int" else None

    by_unit = {}
    for inst in registers:
        by_unit.setdefault(unit_of(inst), []).append(inst)
    near = set()
    unit_problems = []
    described = []
    for unit in ("apb", "stat", "seq"):
        members = by_unit.get(unit, [])
        if not members:
            unit_problems.append(f"no register of {unit}")
            continue
        ux = sum(centre(i)[0] for i in members) / len(members)
        uy = sum(centre(i)[1] for i in members) / len(members)
        mine = {key for key, (cx, cy) in centres.items() if abs(cx - ux) + abs(cy - uy) <= unit_reach}
        near |= mine
        described.append(f"{unit} ({len(members)} registers) {len(mine)}")
    have = dict.fromkeys(need, 0)
    for key in near:
        for kind, inst in clusters[key]:
            master = inst.getMaster().getName()
            if inst.getName() in used:
                continue
            if kind == "flop":
                have["pclk flop" if clock_root(inst.findITerm("CLK").getNet()) == "pclk_int" else "clk_core flop"] += 1
            elif "dly" in master:
                have["delay"] += 1
            elif "antenna" in master:
                have["diode"] += 1
            elif not kind.startswith("tie"):
                have["gate"] += 1
    short = [f"{have[k]} {k}s" for k in need if have[k] < need[k]]
    if short:
        unit_problems.append("the clusters near the units hold only " + ", ".join(short))
    judge("spare units", not unit_problems, "; ".join(unit_problems) or
          f"{len(near)} clusters within {plan['SPARE_UNIT_REACH']} um of a unit's centre (" + ", ".join(described) + "): "
          + ", ".join(f"{have[k]} {k}s" for k in need) + f", against {plan['SPARE_UNIT_NEED']} for a change of eco1's size")

# Signal routing on Metal1 to Metal5
above = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        layer = None
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in layers:
            above.add(net.getName())
        opcode = decoder.next()
judge("layers", not above, f"{len(above)} signal nets above Metal5" if above else "signal wires on Metal1 to Metal5")

if failures:
    print(f"check_floorplan: FAIL ({', '.join(failures)})")
    sys.exit(1)
print("check_floorplan: PASS")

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

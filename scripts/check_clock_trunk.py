# Clock trunk current check
import argparse
import glob
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--sdc", required=True)
parser.add_argument("--spef-dir", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--sram", required=True)
parser.add_argument("--macros", required=True)
parser.add_argument("--volts", type=float, default=1.32)
parser.add_argument("--megahertz", type=float, default=140.0)
parser.add_argument("--share", type=float, default=50.0)
parser.add_argument("--access", type=float, default=1.0)
args = parser.parse_args()


def stop(reason):
    print(f"check_clock_trunk: {reason}")
    print("check_clock_trunk: FAIL")
    sys.exit(1)


# Read the DC limits of the technology LEF, mA/um for wires and mA a cut for vias, and the default
# width of each routing layer. Only a bare "WIDTH w ;" line counts, since spacing tables also
# begin their rows with WIDTH.
limits = {}
widths = {}
layer = None
routing = False
for line in Path(args.tech_lef).read_text().splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
        routing = False
    elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
        layer = None
    elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(words[2])
    elif layer and words[:2] == ["TYPE", "ROUTING"]:
        routing = True
    elif layer and routing and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
        widths.setdefault(layer, float(words[1]))
if not limits:
    stop(f"no DCCURRENTDENSITY in {args.tech_lef}")
if not widths:
    stop(f"no WIDTH of a routing layer in {args.tech_lef}")
print("check_clock_trunk: trunk wires at least " +
      ", ".join(f"{name} {2 * value:.2f} um" for name, value in widths.items()))

tech = Tech()
design = Design(tech)
if not Path(args.odb).exists():
    stop(f"no database {args.odb}")
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


# Read pin loads at the fast corner, whose supply is the one in the current
tcl(f"read_liberty {args.platform}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib")
for macro in args.macros.split():
    tcl(f"read_liberty {args.sram}/lib/{macro}_fast_1p32V_m55C.lib")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {args.sdc}")
tcl(f"source {args.platform}/setRC.tcl")

# Find the trunk: the net on clk_core and the output net of each buffer that it drives
port = block.findBTerm("clk_core")
if port is None or port.getNet() is None:
    stop("no net on clk_core")
trunk = [port.getNet()]
for iterm in port.getNet().getITerms():
    inst = iterm.getInst()
    if not iterm.isInputSignal() or not inst.getMaster().getName().startswith("sg13g2_buf"):
        continue
    output = inst.findITerm("X")
    if output is not None and output.getNet() is not None:
        trunk.append(output.getNet())
routed = all(net.getWire() is not None for net in trunk)

# Read wire capacitance at maximum RC from the sign-off run, else extract or estimate it
spef = sorted(glob.glob(f"{args.spef_dir}/*slow*.spef"))
if spef:
    tcl(f"read_spef {spef[0]}")
    parasitics = f"read from {spef[0]}"
elif routed:
    tcl(f"extract_parasitics -ext_model_file {args.platform}/IHP_rcx_patterns.rules")
    parasitics = "extracted from the routed database"
else:
    tcl("estimate_parasitics -placement")
    parasitics = "estimated from placement"
print(f"check_clock_trunk: {len(trunk)} trunk nets, parasitics {parasitics}")


def path_boxes(net):
    """Each shape of a routed net's wire, with its coordinates copied out."""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            # The iterator fills one shape object in place, so only its coordinates are kept.
            yield box, (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_shapes(net):
    """Each wire width (um) and via cut count of a routed net, with its layer and box."""
    shapes = []
    for box, rect in path_boxes(net):
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            cuts = defaultdict(int)
            for part in via.getBoxes():
                if part.getTechLayer().getType() == "CUT":
                    cuts[part.getTechLayer().getName()] += 1
            shapes += [("via", name, count, rect) for name, count in cuts.items()]
        else:
            width = min(box.getDX(), box.getDY()) / dbu
            shapes.append(("wire", box.getTechLayer().getName(), width, rect))
    return shapes


def overlap(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def pieces(net):
    """How many separate pieces the net's wires and pins form, counting only pieces with a pin."""
    shapes = []
    for box, rect in path_boxes(net):
        if box.isVia():
            via = box.getTechVia() or box.getVia()
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
        else:
            layers = {box.getTechLayer().getName()}
        shapes.append((layers, rect, False))
    for iterm in net.getITerms():
        layers = {part.getTechLayer().getName()
                  for pin in iterm.getMTerm().getMPins() for part in pin.getGeometry()}
        cell = iterm.getBBox()
        shapes.append((layers, (cell.xMin(), cell.yMin(), cell.xMax(), cell.yMax()), True))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.append(({box.getTechLayer().getName()}, rect, True))

    # Join touching shapes on a common layer
    parent = list(range(len(shapes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (layers, rect, _) in enumerate(shapes):
        for j in range(i):
            if layers & shapes[j][0] and overlap(rect, shapes[j][1]):
                parent[root(i)] = root(j)
    return len({root(i) for i, (_, _, pin) in enumerate(shapes) if pin})


def uncovered(box, covers):
    """Length (dbu) of a wire along its run that no box of covers overlaps."""
    axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    low, high = box[axis], box[axis + 2]
    spans = sorted((max(low, cover[axis]), min(high, cover[axis + 2])) for cover in covers if overlap(box, cover))
    length = 0
    for begin, end in spans:
        if begin > low:
            length += begin - low
        low = max(low, end)
    return length + max(0, high - low)


def judge_widths(net, shapes):
    """Print the trunk wires under twice their layer's default width and return how many fail."""
    name = net.getName()

    # List each cell of the net with the layers that reach its pin: the pin's own and the one above
    cells = []
    for iterm in net.getITerms():
        reach = set()
        for pin in iterm.getMTerm().getMPins():
            for part in pin.getGeometry():
                layer = part.getTechLayer()
                upper = layer.getUpperLayer()
                reach.add(layer.getName())
                if upper is not None and upper.getUpperLayer() is not None:
                    reach.add(upper.getUpperLayer().getName())
        cell = iterm.getInst().getBBox()
        cells.append(((cell.xMin(), cell.yMin(), cell.xMax(), cell.yMax()), reach))

    wide = defaultdict(list)
    thin = []
    counts = defaultdict(int)
    for kind, layer, size, box in shapes:
        if kind != "wire":
            continue
        if layer not in widths:
            stop(f"no default width for {layer} on {name}")
        counts[layer] += 1
        if round(size * dbu) >= round(2 * widths[layer] * dbu):
            wide[layer].append(box)
        else:
            thin.append((layer, size, box))

    # The router reaches a cell pin at default width. Such a stub passes where it enters a cell of
    # the net on the pin's layer or the one above, and runs no further than --access outside that
    # cell and the net's wide wires.
    narrow = defaultdict(list)
    access = defaultdict(list)
    for layer, size, box in thin:
        inside = [cell for cell, reach in cells if layer in reach and overlap(box, cell)]
        clear = uncovered(box, inside + wide[layer]) / dbu
        if inside and clear <= args.access:
            access[layer].append(clear)
        else:
            narrow[layer].append((size, box))

    for layer in sorted(counts, key=lambda layer: list(widths).index(layer)):
        verdict = "FAIL" if narrow[layer] else "ok"
        stubs = f", {len(access[layer])} pin access stubs reaching at most {max(access[layer]):.2f} um out" \
            if access[layer] else ""
        print(f"check_clock_trunk:   width {layer:9s} {verdict:4s} {counts[layer]} wires, {len(narrow[layer])} under "
              f"{2 * widths[layer]:.2f} um{stubs}")
        for size, box in narrow[layer][:10]:
            print(f"check_clock_trunk:     narrow {name} {layer} {size:.2f} um at ({box[0] / dbu:.2f}, "
                  f"{box[1] / dbu:.2f}) to ({box[2] / dbu:.2f}, {box[3] / dbu:.2f}) FAIL")
        if len(narrow[layer]) > 10:
            print(f"check_clock_trunk:     and {len(narrow[layer]) - 10} more narrow {layer} wires on {name}")
    return sum(len(boxes) for boxes in narrow.values())


# Judge each trunk net at C x V x f against the narrowest wire and the fewest cuts on each layer
failures = 0
worst = (0.0, "")
for net in trunk:
    name = net.getName()
    farads = float(tcl(f"[sta::find_net {{{name}}}] capacitance [sta::cmd_scene] max"))
    milliamperes = 1e3 * farads * args.volts * args.megahertz * 1e6
    print(f"check_clock_trunk: net {name} {1e12 * farads:.3f} pF, {milliamperes:.3f} mA at "
          f"{args.volts:g} V and {args.megahertz:g} MHz")
    if net.getWire() is None:
        print(f"check_clock_trunk: net {name} FAIL not routed, so its wires and vias cannot be judged")
        failures += 1
        continue
    # An open net's capacitance is only that of the piece the extractor saw, so it cannot be judged
    count = pieces(net)
    if count > 1:
        print(f"check_clock_trunk: net {name} FAIL open, its wires and pins form {count} pieces, so its "
              f"capacitance is too low")
        failures += 1
    shapes = wire_shapes(net)
    narrowest = {}
    for kind, layer, size, box in shapes:
        if layer not in limits:
            stop(f"no limit for {layer} on {name}")
        narrowest[kind, layer] = min(size, narrowest.get((kind, layer), size))
    if not narrowest:
        stop(f"no wire shapes on {name}")
    for (kind, layer), size in sorted(narrowest.items()):
        capacity = limits[layer] * size
        share = 100.0 * milliamperes / capacity
        unit = f"{size:.2f} um" if kind == "wire" else f"{size} cuts"
        verdict = "ok" if share < args.share else "FAIL"
        print(f"check_clock_trunk:   {kind:4s} {layer:9s} {unit:10s} {verdict:4s} {share:.1f}% of its DC limit "
              f"({capacity:.3f} mA), limit {args.share:g}%")
        if share > worst[0]:
            worst = (share, f"{layer} {unit} on {name}")
        if share >= args.share:
            failures += 1

    # Judge the width of every wire against the specification's double width
    failures += judge_widths(net, shapes)

if worst[1]:
    print(f"check_clock_trunk: worst {worst[0]:.1f}% of the DC limit, {worst[1]}")
if failures:
    print("check_clock_trunk: FAIL")
    sys.exit(1)
print("check_clock_trunk: PASS")

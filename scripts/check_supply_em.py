# Supply electromigration check
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("ir_dir")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--margin", type=float, default=1.25)
parser.add_argument("--share", type=float, default=50.0)
args = parser.parse_args()

BUCKET = 50.0


def stop(reason):
    print(f"check_supply_em: {reason}")
    print("check_supply_em: FAIL")
    sys.exit(1)


# Read the DC limits of the technology LEF, mA/um for wires and mA a cut for vias
limits = {}
layer = None
for line in Path(args.tech_lef).read_text().splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
        layer = None
    elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        limits[layer] = float(words[2])
if not limits:
    stop(f"no DCCURRENTDENSITY in {args.tech_lef}")
print("check_supply_em: DC limits " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))

if not Path(args.odb).exists():
    stop(f"no database {args.odb}")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
tech_layers = block.getTech()
dbu = block.getDbUnitsPerMicron()


def cut_above(name):
    layer = tech_layers.findLayer(name)
    upper = layer.getUpperLayer() if layer else None
    if upper is None or upper.getType() != "CUT":
        stop(f"no cut layer above {name}")
    return upper.getName()


def buckets(box):
    x0, y0, x1, y1 = (value / dbu for value in box)
    for i in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
        for j in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
            yield i, j


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Index the supply wires, pins and vias of each net by place
def index(net):
    wires = defaultdict(list)
    vias = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                cuts = defaultdict(int)
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] += 1
                        continue
                    # The via's own metal can be the only shape under a short segment of the stack.
                    metal = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                    for key in buckets(metal):
                        wires[layer.getName(), *key].append(metal)
                for cut, count in cuts.items():
                    for key in buckets(rect):
                        vias[cut, *key].append((rect, count))
            else:
                for key in buckets(rect):
                    wires[box.getTechLayer().getName(), *key].append(rect)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for key in buckets(rect):
                    wires[box.getTechLayer().getName(), *key].append(rect)
    return wires, vias


# Index every instance, whose own supply pins the solver also joins to the grid
instances = defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for key in buckets(rect):
        instances[key].append(rect)


def in_instance(point):
    key = (int(point[0] / dbu // BUCKET), int(point[1] / dbu // BUCKET))
    return any(inside(point, box) for box in instances.get(key, []))


def width_at(wires, layer, start, end):
    key = (layer, int(start[0] / dbu // BUCKET), int(start[1] / dbu // BUCKET))
    both = [box for box in wires.get(key, []) if inside(start, box) and inside(end, box)]
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])

    def across(box):
        if start == end:
            return min(box[2] - box[0], box[3] - box[1])
        return box[3] - box[1] if horizontal else box[2] - box[0]

    if both:
        return max(map(across, both)) / dbu
    # A segment that runs from one shape into another is judged on the narrower of the two.
    ends = []
    for point in (start, end):
        key = (layer, int(point[0] / dbu // BUCKET), int(point[1] / dbu // BUCKET))
        found = [box for box in wires.get(key, []) if inside(point, box)]
        if not found:
            return None
        ends.append(max(map(across, found)))
    return min(ends) / dbu


def cuts_at(vias, cut, start, end):
    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    found = []
    for point in (start, end):
        key = (cut, int(point[0] / dbu // BUCKET), int(point[1] / dbu // BUCKET))
        found += [count for box, count in vias.get(key, [])
                  if box[0] <= span[2] and span[0] <= box[2] and box[1] <= span[3] and span[1] <= box[3]]
    return max(found) if found else None


def taps_of(net):
    """The block pins of a supply net, which are its taps and the solver's sources."""
    boxes = []
    for port in net.getBTerms():
        for pin in port.getBPins():
            boxes += [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                      for box in pin.getBoxes()]
    return boxes


failures = 0
worst = {"wire": (0.0, ""), "via": (0.0, "")}
layer_worst = {}
layer_counts = defaultdict(int)
tap_currents = {}
for name in args.nets.split():
    net = block.findNet(name)
    if net is None:
        stop(f"no net {name} in {args.odb}")
    path = Path(args.ir_dir) / f"{name}.current.csv"
    if not path.exists():
        stop(f"no currents {path}")
    wires, vias = index(net)
    taps = taps_of(net)
    if not taps:
        stop(f"{name} has no block pin to feed it")
    currents = [0.0] * len(taps)
    tap_currents[name] = (taps, currents)

    # Judge each segment of the solver's grid at the derated current
    counts = defaultdict(int)
    skipped = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            stop(f"{path} is empty")
        columns = {title.strip(): number for number, title in enumerate(header)}
        needed = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if missing := [title for title in needed if title not in columns]:
            stop(f"{path} has no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                layers = (row[columns["Node0 Layer"]], row[columns["Node1 Layer"]])
                start = tuple(round(float(row[columns[f"Node0 {axis} location"]]) * dbu) for axis in "XY")
                end = tuple(round(float(row[columns[f"Node1 {axis} location"]]) * dbu) for axis in "XY")
                amperes = abs(float(row[columns["Current"]]))
            except (IndexError, ValueError):
                stop(f"{path} line {number} cannot be read: {','.join(row)}")
            milliamperes = 1e3 * amperes * args.margin
            where = f"{name} ({start[0] / dbu:.2f}, {start[1] / dbu:.2f})"

            # Add a segment that leaves a tap's own layer inside its pin to that tap's current. Another
            # layer under the pin can carry current through the pin's area, which would count twice.
            for i, (tap_layer, tap) in enumerate(taps):
                feeds = (layers[0] == tap_layer and inside(start, tap), layers[1] == tap_layer and inside(end, tap))
                if feeds[0] != feeds[1]:
                    currents[i] += milliamperes

            if layers[0] == layers[1]:
                layer = layers[0]
                if layer not in limits:
                    stop(f"{path} line {number}: no limit for {layer}")
                width = width_at(wires, layer, start, end)
                if width is None:
                    if in_instance(start) or in_instance(end):
                        skipped += 1
                        continue
                    stop(f"{path} line {number}: no {name} wire on {layer} under {where}")
                share = 100.0 * milliamperes / (limits[layer] * width)
                kind, detail, part = "wire", f"{layer} {width:.2f} um at {where}", layer
            else:
                lower, upper = sorted(layers, key=lambda layer: tech_layers.findLayer(layer).getRoutingLevel())
                cut = cut_above(lower)
                if cut not in limits:
                    stop(f"{path} line {number}: no limit for {cut}")
                # The solver may put a via's two nodes apart, on either side of its array.
                count = cuts_at(vias, cut, start, end)
                if count is None:
                    stop(f"{path} line {number}: no {name} via on {cut} at {where}")
                share = 100.0 * milliamperes / (limits[cut] * count)
                kind, detail, part = "via", f"{cut} of {count} cuts at {where}", cut
            counts[kind] += 1
            layer_counts[part] += 1
            if share > worst[kind][0]:
                worst[kind] = (share, f"{milliamperes:.3f} mA in {detail}")
            if share > layer_worst.get(part, (0.0, ""))[0]:
                layer_worst[part] = (share, f"{milliamperes:.3f} mA in {detail}")
            if share >= args.share:
                failures += 1
    print(f"check_supply_em: {name} {counts['wire']} wire and {counts['via']} via segments from {path}, "
          f"{skipped} inside the pins of cells and macros left to them")
    if not counts["wire"] or not counts["via"]:
        stop(f"{path} gives no wire or no via of {name}")

# Report the current of each tap
print(f"check_supply_em: taps at {args.margin:g} times the current")
print(f"check_supply_em:   {'net':4s} {'x (um)':>9s} {'y (um)':>9s} {'mA':>8s} {'share':>6s}")
for name, (taps, currents) in tap_currents.items():
    rail = sum(currents)
    for (tap_layer, tap), total in zip(taps, currents):
        x = (tap[0] + tap[2]) / 2 / dbu
        y = (tap[1] + tap[3]) / 2 / dbu
        print(f"check_supply_em:   {name:4s} {x:9.2f} {y:9.2f} {total:8.3f} {100 * total / rail:5.1f}%")
        if total == 0.0:
            print(f"check_supply_em: no current leaves the {name} tap at ({x:.2f}, {y:.2f}), so the solver's sources "
                  f"are not the block's pins")
            failures += 1
    print(f"check_supply_em:   {name:4s} {'all':>9s} {'':9s} {rail:8.3f}")

# Report the worst segment of each layer, then the worst wire and via
print(f"check_supply_em: worst segment of each layer at {args.margin:g} times the current")
print(f"check_supply_em:   {'layer':9s} {'':4s} {'segments':>8s} {'share':>6s}  worst segment")
for part in sorted(layer_worst, key=lambda name: tech_layers.findLayer(name).getNumber()):
    share, detail = layer_worst[part]
    verdict = "ok" if share < args.share else "FAIL"
    print(f"check_supply_em:   {part:9s} {verdict:4s} {layer_counts[part]:8d} {share:5.1f}%  {detail}")
for kind in ("wire", "via"):
    share, detail = worst[kind]
    verdict = "ok" if share < args.share else "FAIL"
    print(f"check_supply_em: worst {kind:4s} {verdict:4s} {share:.1f}% of the DC limit at {args.margin:g} times the "
          f"current, {detail}, limit {args.share:g}%")
if failures:
    print(f"check_supply_em: {failures} segments at or over {args.share:g}% of their limit")
    print("check_supply_em: FAIL")
    sys.exit(1)
print("check_supply_em: PASS")

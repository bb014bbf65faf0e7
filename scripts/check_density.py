# Metal density of a block layout
import argparse
import json
import math
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import numpy

KIT_TECH = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout"

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="block GDS")
parser.add_argument("--lyp", default=str(KIT_TECH / "tech/sg13g2.lyp"), help="kit layer properties")
parser.add_argument("--deck", default=str(KIT_TECH / "tech/drc/rule_decks/density.drc"), help="kit density deck")
parser.add_argument("--sweep", type=float, default=20.0, help="window step of the sweep over every placement, um")
parser.add_argument("--wide", type=float, default=1.0, help="lines wider than this count as wide metal, um")
parser.add_argument("--macro-prefix", default="RM_IHPSG13", help="cell name prefix of the SRAM macros")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

start = time.time()
failures = 0


def say(text):
    print(f"check_density: {text}", flush=True)


def fail(text):
    global failures
    failures += 1
    say(f"{text}: FAIL")


def stop(text):
    fail(text)
    say("FAIL")
    sys.exit(1)


def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    say(f"stopped by {kind.__name__}: {value}")
    say("FAIL")


sys.excepthook = crash


# Rules of the density deck by layer: name, key of the value in the kit's rule tables. "{n}" is
# the metal number, which the deck fills in through a loop for Metal2 to Metal5 and for the windows.
LAYERS = {
    "Metal1": {"global": (("M1.j", "M1_j"), ("M1.k", "M1_k")), "window": True},
    "Metal2": {"global": (("M{n}.j", "Mn_j"), ("M{n}.k", "Mn_k")), "window": True},
    "Metal3": {"global": (("M{n}.j", "Mn_j"), ("M{n}.k", "Mn_k")), "window": True},
    "Metal4": {"global": (("M{n}.j", "Mn_j"), ("M{n}.k", "Mn_k")), "window": True},
    "Metal5": {"global": (("M{n}.j", "Mn_j"), ("M{n}.k", "Mn_k")), "window": True},
    "TopMetal1": {"global": (("TM1.c", "TM1_c"), ("TM1.d", "TM1_d")), "window": False},
    "TopMetal2": {"global": (("TM2.c", "TM2_c"), ("TM2.d", "TM2_d")), "window": False},
}
WINDOW_RULES = (("M{n}Fil.h", "MFil_h"), ("M{n}Fil.k", "MFil_k"))
WINDOW_SIZE_KEY = "MFil_h_w"

# Read the deck, its rule values and the window step
deck_path = Path(args.deck)
if not deck_path.is_file():
    stop(f"no density deck {deck_path}")
deck = deck_path.read_text()
default_path = deck_path.parent / "sg13g2_tech_default.json"
tech_path = deck_path.parent / "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
if not default_path.is_file():
    stop(f"no rule values {default_path}")
values = json.loads(default_path.read_text())["drc_rules"]
value_files = [default_path.name]
if tech_path.is_file():
    values.update(json.loads(tech_path.read_text())["drc_rules"])
    value_files.append(tech_path.name)
step_match = re.search(r"met_step\s*=\s*([0-9.]+)\s*\*\s*met_size", deck)
if step_match is None:
    stop(f"no metal window step found in {deck_path}")


def rule(template, key, number):
    name = template.replace("{n}", str(number))
    spelled = re.escape(template).replace(re.escape("{n}"), rf"(?:{number}|#\{{\w+\}})")
    if not re.search(rf"['\"]{spelled}['\"]", deck):
        stop(f"rule {name} not found in {deck_path}")
    if key not in values:
        stop(f"no value {key} for rule {name}")
    return name, float(values[key])


if WINDOW_SIZE_KEY not in values or WINDOW_SIZE_KEY not in deck:
    stop(f"no window size {WINDOW_SIZE_KEY} for the metal windows")
window_size = float(values[WINDOW_SIZE_KEY])
window_step = window_size * float(step_match.group(1))
window_area = window_size * window_size
say(f"rules from {deck_path} with values from {' and '.join(value_files)}, "
    f"window {window_size:g} um, step {window_step:g} um")

# Read the kit's layer numbers
lyp_path = Path(args.lyp)
if not lyp_path.is_file():
    stop(f"no layer properties {lyp_path}")
sources = {}
for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source and re.fullmatch(r"\d+/\d+", source.strip()):
        sources[name.strip()] = tuple(int(part) for part in source.strip().split("/"))


def kit_layer(name):
    if name not in sources:
        stop(f"no layer {name} in {lyp_path}")
    return sources[name]


# Read the layout
gds_path = Path(args.layout)
if not gds_path.is_file():
    stop(f"no layout {gds_path}")
layout = db.Layout()
layout.read(str(gds_path))
if len(layout.top_cells()) != 1:
    stop(f"{gds_path} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
dbu = layout.dbu
say(f"read {gds_path} ({top.name}) in {time.time() - start:.1f} s")


def shapes(name):
    index = layout.find_layer(*kit_layer(name))
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


# Take the density area as the deck does: prBoundary, else the seal ring boundary, else the extent
outline = None
for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
    boundary = shapes(name)
    if not boundary.is_empty():
        outline = boundary.bbox()
        say(f"density area from {name}")
        break
if outline is None:
    outline = top.bbox()
    say("density area from the layout extent")
if outline.empty() or outline.width() < window_size / dbu or outline.height() < window_size / dbu:
    stop(f"density area {outline.to_dtype(dbu)} is smaller than one {window_size:g} um window")
outline_area = outline.area() * dbu * dbu
say(f"density area ({outline.left * dbu:.2f}, {outline.bottom * dbu:.2f})-({outline.right * dbu:.2f}, "
    f"{outline.top * dbu:.2f}), {outline_area:,.0f} um2")

say(f"{shapes('NoMetFiller.drawing').count()} NoMetFiller shapes")

# Collect the macro outlines
macros = db.Region()
macro_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith(args.macro_prefix):
        macros.insert(instance.bbox())
        macro_count += 1
macros.merge()
say(f"{macro_count} SRAM macros ({args.macro_prefix}*), {macros.area() * dbu * dbu / outline_area:.1%} of the area")


class Grid(db.TileOutputReceiver):
    def __init__(self, columns, rows):
        self.values = numpy.zeros((columns, rows))

    def put(self, column, row, tile, value, unit, clip):
        self.values[column, row] = value


# Measure metal and wide metal in abutting square tiles
def measure(inputs, origin_x, origin_y, size, columns, rows):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    for name, region in inputs.items():
        processor.input(name, region)
    processor.tile_size(size, size)
    processor.tile_origin(origin_x, origin_y)
    processor.tiles(columns, rows)
    processor.var("half", int(round(args.wide / dbu / 2)))
    metal = Grid(columns, rows)
    wide = Grid(columns, rows)
    processor.output("metal", metal)
    processor.output("wide", wide)
    processor.queue("var material = (drawing + filler) - slit; "
                    "_output(metal, (material & _tile).area); "
                    "_output(wide, (material.sized(-half).sized(half) & _tile).area)")
    processor.execute("density")
    return metal.values * dbu * dbu, wide.values * dbu * dbu


# Sum the tiles under every window of span tiles a side
def window_sums(tiles, span):
    summed = numpy.zeros((tiles.shape[0] + 1, tiles.shape[1] + 1))
    summed[1:, 1:] = tiles.cumsum(0).cumsum(1)
    return summed[span:, span:] - summed[:-span, span:] - summed[span:, :-span] + summed[:-span, :-span]


def inside(x, y):
    return (x >= outline.left * dbu - dbu and y >= outline.bottom * dbu - dbu and
            x + window_size <= outline.right * dbu + dbu and y + window_size <= outline.top * dbu + dbu)


# Measure a grid of windows placed at step from the lower left one, on tiles that run on to the
# upper right corner of the block, and the metal area of those tiles
def windows_at(inputs, origin_x, origin_y, step, columns, rows, grid):
    span = int(round(window_size / step))
    if abs(span * step - window_size) > 1e-6:
        stop(f"the {window_size:g} um window is not a whole number of {step:g} um steps")
    tile_columns = math.ceil((outline.right * dbu - origin_x) / step - 1e-9)
    tile_rows = math.ceil((outline.top * dbu - origin_y) / step - 1e-9)
    metal, wide = measure(inputs, origin_x, origin_y, step, tile_columns, tile_rows)
    total = metal.sum()
    metal, wide = window_sums(metal, span), window_sums(wide, span)
    windows = []
    for column in range(min(columns, metal.shape[0])):
        for row in range(min(rows, metal.shape[1])):
            x, y = origin_x + column * step, origin_y + row * step
            if inside(x, y):
                windows.append({"x": x, "y": y, "grid": grid, "density": metal[column, row] / window_area,
                                "wide": wide[column, row] / metal[column, row] if metal[column, row] else 0.0})
    return windows, total


# Place the windows as the deck does: a grid from the lower left corner, then a row along the
# top edge, a column along the right edge and the corner, each ending on the edge
def kit_grids():
    left, bottom = outline.left * dbu, outline.bottom * dbu
    width, height = outline.width() * dbu, outline.height() * dbu
    columns = max(1 + math.floor((width - window_size) / window_step + 1e-9), 1)
    rows = max(1 + math.floor((height - window_size) / window_step + 1e-9), 1)
    need_top = height > window_size + (rows - 1) * window_step + 1e-6
    need_right = width > window_size + (columns - 1) * window_step + 1e-6
    top_y = bottom + height - window_size
    right_x = left + width - window_size
    grids = [(left, bottom, columns, rows)]
    if need_top:
        grids.append((left, top_y, max(2, columns), 1))
    if need_right:
        grids.append((right_x, bottom, 1, max(2, rows)))
    if need_top or need_right:
        grids.append((right_x, top_y, 1, 2))
    return grids


def macro_share(window):
    box = db.DBox(window["x"], window["y"], window["x"] + window_size, window["y"] + window_size)
    return (macros & db.Region(box.to_itype(dbu))).area() * dbu * dbu / window_area


def describe(window):
    x, y = window["x"], window["y"]
    return (f"({x:.2f}, {y:.2f})-({x + window_size:.2f}, {y + window_size:.2f}) {window['density']:.2%}, "
            f"{macro_share(window):.0%} over SRAMs, {window['wide']:.0%} of its metal in lines wider "
            f"than {args.wide:g} um")


# Measure every layer
summary = []
for layer_name, layer_rules in LAYERS.items():
    layer_start = time.time()
    number = int(layer_name[-1])
    (low_name, low), (high_name, high) = (rule(*entry, number) for entry in layer_rules["global"])
    inputs = {kind: shapes(f"{layer_name}.{kind}") for kind in ("drawing", "filler", "slit")}
    if inputs["drawing"].is_empty():
        stop(f"{layer_name} has no drawn shapes in {gds_path}")
    say(f"{layer_name} carries {inputs['filler'].count()} filler, {inputs['slit'].count()} slit and "
        f"{shapes(layer_name + '.nofill').count()} nofill shapes")

    # Sweep the window over every placement inside the block, then take the deck's own windows
    left, bottom = outline.left * dbu, outline.bottom * dbu
    columns = 1 + math.floor((outline.width() * dbu - window_size) / args.sweep + 1e-9)
    rows = 1 + math.floor((outline.height() * dbu - window_size) / args.sweep + 1e-9)
    windows, total = windows_at(inputs, left, bottom, args.sweep, columns, rows, "sweep")
    block = total / outline_area
    kit_windows = []
    for x, y, grid_columns, grid_rows in kit_grids():
        kit_windows += windows_at(inputs, x, y, window_step, grid_columns, grid_rows, "kit")[0]
    windows += kit_windows
    densest = max(windows, key=lambda window: window["density"])
    sparsest = min(windows, key=lambda window: window["density"])
    kit_low = min(window["density"] for window in kit_windows)
    kit_high = max(window["density"] for window in kit_windows)

    # Report the block against the global rules
    say(f"{layer_name} block {block:.2%} ({low_name} min {low:.0%}, {high_name} max {high:.0%})")
    if block > high:
        fail(f"{layer_name} block {block:.2%} over {high_name} max {high:.0%}, which chip fill cannot lower")
    elif block < low:
        say(f"{layer_name} chip fill must bring {(low - block) * outline_area:,.0f} um2 over the block "
            f"to reach {low_name} {low:.0%}")
    say(f"{layer_name} windows {window_size:g} um: kit grid ({len(kit_windows)}, step {window_step:g} um) "
        f"{kit_low:.2%} to {kit_high:.2%}, every placement ({len(windows) - len(kit_windows)}, "
        f"step {args.sweep:g} um) {sparsest['density']:.2%} to {densest['density']:.2%}")
    say(f"{layer_name} densest window {describe(densest)}")
    say(f"{layer_name} sparsest window {describe(sparsest)}")

    # Report the windows against the window rules
    window_low_name, window_high_name = "none", "none"
    if layer_rules["window"]:
        (window_low_name, window_low), (window_high_name, window_high) = (
            rule(*entry, number) for entry in WINDOW_RULES)
        over = [window for window in windows if window["density"] > window_high]
        under = [window for window in windows if window["density"] < window_low]
        for window in sorted(over, key=lambda window: -window["density"])[:5]:
            fail(f"{layer_name} window {describe(window)}, over {window_high_name} max {window_high:.0%}")
        if over:
            say(f"{layer_name} {len(over)} of {len(windows)} windows over {window_high_name}, "
                "which chip fill cannot lower")
        else:
            say(f"{layer_name} no window over {window_high_name} max {window_high:.0%}")
        if under:
            kit_under = sum(1 for window in under if window["grid"] == "kit")
            say(f"{layer_name} windows under {window_low_name} min {window_low:.0%}: {kit_under} of "
                f"{len(kit_windows)} on the kit grid, {len(under) - kit_under} of {len(windows) - len(kit_windows)} "
                f"of every placement, chip fill must bring up to "
                f"{(window_low - sparsest['density']) * window_area:,.0f} um2 in one window")
    else:
        say(f"{layer_name} has no window rule in the kit, only {low_name} and {high_name} over the whole chip")
    where = f"({densest['x']:.2f}, {densest['y']:.2f})"
    summary.append((layer_name, block, low_name, high_name, sparsest["density"], densest["density"],
                    window_low_name, window_high_name, where))
    say(f"{layer_name} measured in {time.time() - layer_start:.1f} s")

# Summarize
say(f"{'layer':<10} {'block':>7} {'global rules':<13} {'window min':>10} {'window max':>10} "
    f"{'window rules':<17} densest window from")
for layer_name, block, low_name, high_name, window_low, window_high, window_low_name, window_high_name, where in summary:
    say(f"{layer_name:<10} {block:7.2%} {low_name + ' ' + high_name:<13} {window_low:10.2%} {window_high:10.2%} "
        f"{window_low_name + ' ' + window_high_name:<17} {where}")
say(f"{len(summary)} layers in {time.time() - start:.1f} s")
if failures:
    say("FAIL")
    sys.exit(1)
say("PASS")

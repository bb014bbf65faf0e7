"""The kit's DRC decks along every macro edge of a block's GDS.

The sign-off tool takes the kit's SRAM macros as black boxes: it checks spacing of the design's
metal to their outlines, but not the layers inside them against the layers inside a neighbour.
This check cuts a window around each edge of each macro out of the GDS, runs the kit's
run_drc.py on it (ihp-sg13g2.drc and the extra rules of sg13g2_maximal.drc, flat, without the
density rules, which only the whole die can judge) and fails on any marker within R um of a macro
edge. Each window reaches M um beyond that band, so that rules which look that far (latch-up
looks 20 um) see the layout as it is; markers nearer the window's own cut are the cut's and are
counted apart, never as a pass. Facing edges of two macros closer than 2 R share one window.
Each macro master is also checked alone, at the origin, with the same windows: a marker of the
design that is one of those, in the same place in the macro, is the kit's layout's own and is
listed apart without failing the check.

    check_macro_drc.py GDS OUT [--top CELL] [--box X0,Y0,X1,Y1] [-j N] [--threads T]

--box keeps only the part of each band inside that box (a test's short run). The last line of the
output is "check_macro_drc: PASS" or "check_macro_drc: FAIL"; a window whose decks did not run to
their end, or whose report cannot be read, fails the check.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

BAND = 3.0
MARGIN = 25.0
MACRO = r"^RM_IHPSG13_"


def fail(message):
    print(f"check_macro_drc: {message}")
    print("check_macro_drc: FAIL")
    sys.exit(1)


def edges(box):
    """The band around each edge of a macro's outline, as (name, box)."""
    left, bottom, right, top = box.left, box.bottom, box.right, box.top
    return [
        ("south", db.DBox(left - BAND, bottom - BAND, right + BAND, bottom + BAND)),
        ("north", db.DBox(left - BAND, top - BAND, right + BAND, top + BAND)),
        ("west", db.DBox(left - BAND, bottom - BAND, left + BAND, top + BAND)),
        ("east", db.DBox(right - BAND, bottom - BAND, right + BAND, top + BAND)),
    ]


def merge(bands):
    """Join bands that mostly overlap: the facing edges of two macros that stand close."""
    bands = [(names, box) for names, box in bands]
    changed = True
    while changed:
        changed = False
        for i in range(len(bands)):
            for j in range(i + 1, len(bands)):
                a, b = bands[i][1], bands[j][1]
                common = a & b
                if common.empty() or common.area() < 0.5 * min(a.area(), b.area()):
                    continue
                bands[i] = (bands[i][0] + bands[j][0], a + b)
                del bands[j]
                changed = True
                break
            if changed:
                break
    return bands


def marker_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def run_window(job):
    """Run the kit's decks on one window's GDS and return its markers in and out of the band."""
    index, gds, band, window, out, threads = job
    run_dir = os.path.join(out, f"w{index:03d}")
    deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    command = [os.environ.get("PYTHON_EXE", sys.executable), deck, f"--path={gds}", "--topcell=WIN",
               f"--run_dir={run_dir}", "--mp=1", f"--density_thr={threads}", "--run_mode=flat", "--no_density"]
    start = time.time()
    with open(os.path.join(out, f"w{index:03d}.log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, KLAYOUT_PATH=os.path.join(
            os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")))
    seconds = time.time() - start
    text = open(os.path.join(out, f"w{index:03d}.log")).read()
    if "Total DRC Run time" not in text:
        return index, seconds, None, f"the decks did not finish (see w{index:03d}.log)"
    reports = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")] if os.path.isdir(run_dir) else []
    if len(reports) != 1:
        return index, seconds, None, f"no merged report in {run_dir}"
    maximal = [name for name in os.listdir(run_dir) if name.endswith("_sg13g2_maximal.log")]
    if len(maximal) != 1 or "completed" not in open(os.path.join(run_dir, maximal[0])).read():
        return index, seconds, None, f"the extra rules (sg13g2_maximal.drc) did not run to their end in {run_dir}"
    report = rdb.ReportDatabase()
    report.load(os.path.join(run_dir, reports[0]))
    inside, cut = [], collections.Counter()
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        if cell != "WIN":
            return index, seconds, None, f"a marker of {rule} in cell {cell}, not in the window's top cell"
        for value in item.each_value():
            box = marker_box(value)
            if box is None:
                return index, seconds, None, f"a marker of {rule} of a kind this check cannot read: {value}"
            if box.touches(band):
                inside.append((rule, box))
            else:
                cut[rule] += 1
    return index, seconds, (inside, cut), None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top")
    parser.add_argument("--box")
    parser.add_argument("-j", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if args.top is None or cell.name == args.top]
    if len(tops) != 1:
        fail(f"expected one top cell{' ' + args.top if args.top else ''}, found {[c.name for c in layout.top_cells()]}")
    top = tops[0]
    if layout.cell("WIN") is not None:
        fail("the GDS already has a cell named WIN")

    macros = []
    for inst in top.each_inst():
        if re.match(MACRO, inst.cell.name):
            macros.append((inst.cell.name, inst.dbbox(), inst.dcplx_trans))
    if not macros:
        fail(f"no macro instance (cells named {MACRO}) in {top.name}")
    print(f"check_macro_drc: {len(macros)} macros in {top.name} of {args.gds}")
    bands = []
    for index, (name, box, _) in enumerate(macros):
        for side, band in edges(box):
            bands.append(([f"{name}#{index}:{side}"], band))
    bands = merge(bands)
    if args.box:
        keep = db.DBox(*[float(v) for v in args.box.split(",")])
        bands = [(names, band & keep) for names, band in bands if band.overlaps(keep)]
        if not bands:
            fail(f"no macro edge meets --box {args.box}")
    # The same bands in each macro's own frame, for the runs of the macro alone
    own_bands = {}
    for names, band in bands:
        for label in names:
            index = int(label.split("#")[1].split(":")[0])
            name, _, trans = macros[index]
            local = trans.inverted() * band
            key = (name, round(local.left, 2), round(local.bottom, 2), round(local.right, 2), round(local.top, 2))
            own_bands.setdefault(key, (name, local, label.split(":")[1]))
    shared = sum(1 for names, _ in bands if len(names) > 1)
    print(f"check_macro_drc: {len(bands)} windows, {shared} of them on facing edges closer than {2 * BAND} um; "
          f"band {BAND} um each side of an edge, window {MARGIN} um beyond it")

    # Each macro alone, unturned at the origin, with the same windows: what the decks find there is
    # the kit's layout's own, and a marker of the design that is one of those, in place, is counted
    # apart as the kit's
    alone = {}
    for name in sorted({name for name, _, _ in macros}):
        cell = layout.create_cell(f"ALONE_{name}")
        cell.insert(db.DCellInstArray(layout.cell(name).cell_index(), db.DTrans()))
        alone[name] = cell
    windows = [(top, names, band) for names, band in bands]
    for name, band, side in own_bands.values():
        windows.append((alone[name], [f"{name} alone:{side}"], band))

    jobs = []
    for index, (cell, names, band) in enumerate(windows):
        window = band.enlarged(MARGIN, MARGIN)
        clip = layout.clip(cell.cell_index(), window.to_itype(layout.dbu))
        layout.cell(clip).name = "WIN"
        gds = os.path.join(args.out, f"w{index:03d}.gds")
        options = db.SaveLayoutOptions()
        options.add_cell(clip)
        layout.write(gds, options)
        layout.prune_cell(clip, -1)
        with open(os.path.join(args.out, f"w{index:03d}.txt"), "w") as note:
            note.write(f"{' '.join(names)}\nband {band}\nwindow {window}\n")
        jobs.append((index, gds, band, window, args.out, args.threads))

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        for index, seconds, result, error in pool.map(run_window, jobs):
            names = windows[index][1]
            if error:
                errors.append(f"window {index} ({' '.join(names)}): {error}")
                print(f"check_macro_drc: window {index:3d} {seconds:6.0f} s  ERROR {error}")
                continue
            results[index] = result
            print(f"check_macro_drc: window {index:3d} {seconds:6.0f} s  {len(result[0]):5d} markers at the edges, "
                  f"{sum(result[1].values()):5d} at the window's cut  {' '.join(names)}")

    own = collections.defaultdict(list)
    for index, (cell, names, band) in enumerate(windows):
        if cell is not top and index in results:
            own[cell.name[len("ALONE_"):]] += results[index][0]

    def kit_own(rule, box):
        for name, _, trans in macros:
            for own_rule, own_box in own[name]:
                if own_rule == rule and (trans * own_box).to_itype(0.001) == box.to_itype(0.001):
                    return True
        return False

    found, kits = {}, {}
    cut_total = collections.Counter()
    for index, (cell, names, band) in enumerate(windows):
        if cell is not top or index not in results:
            continue
        inside, cut = results[index]
        cut_total.update(cut)
        for rule, box in inside:
            key = (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
            (kits if kit_own(rule, box) else found)[key] = names

    for title, markers in (("", found), ("the kit's own, as in the macro alone, not counted: ", kits)):
        by_rule = collections.defaultdict(list)
        for key in sorted(markers):
            by_rule[key[0]].append(key[1:])
        for rule, boxes in sorted(by_rule.items()):
            places = "; ".join(f"({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})" for b in boxes[:6])
            print(f"check_macro_drc: {title}{rule}: {len(boxes)} markers at macro edges, at {places}{' ...' if len(boxes) > 6 else ''}")
    if cut_total:
        print("check_macro_drc: at the windows' cuts, not counted: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(cut_total.items())))
    for error in errors:
        print(f"check_macro_drc: {error}")
    rules = len({key[0] for key in found})
    print(f"check_macro_drc: {len(found)} markers of {rules} rules within {BAND} um of a macro edge, "
          f"{len(kits)} of the kit's own macro layout, {len(errors)} windows that did not run")
    passed = not found and not errors
    print(f"check_macro_drc: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

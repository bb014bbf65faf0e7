"""Two covariance macros as the floorplan stacks them, for the macro-edge DRC check.

Writes OUT/abut.gds, whose macros stand back to back with no gap as release 2.2 placed them (R0
below, MX above, so that the edges away from their pins meet), and OUT/apart.gds with the gap
that release 2.3 opens. The macro's layout is read from the kit at run time.

    make_layouts.py OUT [--gap UM]
"""
import argparse
import os

import klayout.db as db

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HEIGHT = 136.97

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--gap", type=float, default=2.1)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
source = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds", MACRO + ".gds")
for name, gap in (("abut", 0.0), ("apart", args.gap)):
    layout = db.Layout()
    layout.read(source)
    macro = layout.cell(MACRO)
    top = layout.create_cell("TOP")
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * HEIGHT + gap))))
    layout.write(os.path.join(args.out, f"{name}.gds"))
    print(f"make_layouts: {name}.gds, two {MACRO} back to back {gap} um apart")

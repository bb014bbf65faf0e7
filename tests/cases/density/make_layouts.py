# Test layouts for the density check
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
WIDTH, HEIGHT = 2000.0, 1600.0

output = Path(sys.argv[1])
lyp = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
sources = {properties.findtext("name"): properties.findtext("source")
           for properties in ElementTree.parse(lyp).getroot().iter("properties")}


def block(name, layers, dense=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    # Draw 2 um lines at a 5 um pitch, 40% on every layer
    for layer_name in layers:
        number, datatype = (int(part) for part in sources[f"{layer_name}.drawing"].split("/"))
        shapes = top.shapes(layout.layer(number, datatype))
        for line in range(int(WIDTH / 5)):
            shapes.insert(db.DBox(line * 5.0, 0.0, line * 5.0 + 2.0, HEIGHT))

    # Place a macro of solid Metal3 over the lines, so that one window is 100% full
    if dense:
        number, datatype = (int(part) for part in sources["Metal3.drawing"].split("/"))
        macro = layout.create_cell("RM_IHPSG13_DENSE")
        macro.shapes(layout.layer(number, datatype)).insert(db.DBox(0.0, 0.0, 800.0, 800.0))
        top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(600.0, 400.0)))

    path = output / f"{name}.gds"
    layout.write(str(path))
    print(f"make_layouts: {path}, {WIDTH:g} x {HEIGHT:g} um, {', '.join(layers)}{', dense Metal3 macro' if dense else ''}")


output.mkdir(parents=True, exist_ok=True)
block("clean", LAYERS)
block("dense_window", LAYERS, dense=True)
block("empty_layer", LAYERS[:-1])

# Layout picture of bfw
import os

import pya

platform = os.environ["PLATFORM_DIR"]
# def_file and png_file come from the command line (-rd)

# Read the DEF over the LEF abstracts
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

# Draw with the kit's colours, cells and wires flattened
view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Hide the top power layers, which would cover the cells
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if any(name in properties.source_name or name in properties.name for name in ("TopMetal", "TopVia")):
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

# Optional marks, such as the spare clusters of release 2.0: a file of boxes in um, one a line,
# drawn in magenta with a black frame over the layout (-rd marks_file=FILE)
if "marks_file" in globals():
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    mark_layer = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    boxes = 0
    with open(marks_file) as marks:
        for line in marks:
            x0, y0, x1, y1 = map(float, line.split())
            top.shapes(mark_layer).insert(pya.DBox(x0, y0, x1, y1))
            boxes += 1
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xFF00FF
    properties.frame_color = 0x000000
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
    print(f"image: {boxes} marks from {marks_file}")
view.zoom_fit()

# Save a small picture, about 800 pixels wide
box = view.cellview(0).layout().top_cell().bbox()
width = 800
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"image: wrote {png_file}, {width} x {height} px, {os.path.getsize(png_file) // 1024} kB")

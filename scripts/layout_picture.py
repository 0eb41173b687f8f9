# Draws a placed or routed DEF to a PNG: macros, standard cells and clock cells as boxes.
# Run by klayout -zz -rd def=FILE -rd lefs=A.lef,B.lef -rd png=OUT.png [-rd width=1200]
# [-rd marks=FILE], FILE holding "name master x y" lines in um, each drawn as a green square
import os
import tempfile

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# A plain layout of boxes, one layer a class, so that no label or rail hides the placement
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("difrx")
names = ["core", "macro", "cell", "clock", "hold", "mark"]
layers = {name: picture.layer(index, 0) for index, name in enumerate(names)}
canvas.shapes(layers["core"]).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    if not master.startswith(("RM_IHPSG13", "sg13g2_")):
        continue
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    elif instance.cell.name.startswith("sg13g2_buf_16") or "clkbuf" in master:
        kind = "clock"
    elif master.startswith("sg13g2_dlygate"):
        kind = "hold"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

# Marked cells are far smaller than a pixel, so each gets a 30 um square
marks = globals().get("marks")
if marks:
    half = int(15 / picture.dbu)
    with open(marks) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 4:
                raise SystemExit(f"layout_picture: cannot read '{line.strip()}' in {marks}")
            x, y = int(float(words[2]) / picture.dbu), int(float(words[3]) / picture.dbu)
            canvas.shapes(layers["mark"]).insert(pya.Box(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
boxes_path = os.path.join(tempfile.mkdtemp(), "boxes.oas")
picture.write(boxes_path)
view.load_layout(boxes_path, True)
view.max_hier()
styles = {"core": (0x808080, False), "macro": (0x8090b0, True), "cell": (0x2f6db5, True),
          "clock": (0xd02020, True), "hold": (0xe09020, True), "mark": (0x10c040, True)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = int(node.source.split("/")[0])
    colour, filled = styles[names[number]]
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if filled else 1
    layer.next()
view.zoom_fit()
width_px = int(globals().get("width", "1200"))
box = picture.top_cell().bbox()
view.save_image(png, width_px, int(width_px * box.height() / box.width()) + 20)

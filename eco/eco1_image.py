import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform + name + ".lef" for name in ("fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_128x64")]
# klayout reads relative LEF paths from the DEF's folder
lefs.append(os.path.abspath(os.path.join(os.path.dirname(def_file), "..", "gmpd_port", "abstract", "gmpd_port.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# the ECO's cells as filled boxes on a layer of their own, the other cells as
# outlines, fill left out
marked = layout.layer(db.LayerInfo(1000, 0, "ECO"))
area = db.Box()
for instance in top.each_inst():
    if str(instance.property("name") or "").startswith("eco1_"):
        box = instance.bbox()
        top.shapes(marked).insert(box)
        area += box
fill = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("FILLER")]
layout.delete_cells(fill)
if area.empty():
    sys.exit("no ECO cell found in " + def_file)
top.flatten(True)
view.add_missing_layers()
view.max_hier()

styles = {
    "OUTLINE": ("#505050", "#e4e4e4", 1),
    "ECO": ("#c00000", "#e03030", 0),
    "M4.OBS": ("#404080", "#8080c0", 1),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = info.name if info else ""
    node.visible = key in styles
    if key in styles:
        frame, fill, pattern = styles[key]
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = 1
    view.set_layer_properties(layer, node)
    layer.next()

# the changed region with a margin of 5 um
window = area.enlarged(int(5.0 / layout.dbu)).to_dtype(layout.dbu)
width = 900
height = int(width * window.height() / window.width())
view.zoom_box(window)
view.save_image(png_file, width, height)
print("eco1 region %.1f x %.1f um at (%.1f, %.1f)" % (window.width(), window.height(), window.left, window.bottom))

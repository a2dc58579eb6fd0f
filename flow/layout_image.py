import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, level = sys.argv[1:4]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform + name + ".lef" for name in ("fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_128x64")]
if level == "gmpd_top":
    # klayout reads relative LEF paths from the DEF's folder
    partition = os.environ.get("PARTITION_BUILD", os.path.join(os.path.dirname(def_file), "..", "gmpd_port"))
    lefs.append(os.path.abspath(os.path.join(partition, "abstract", "gmpd_port.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.cellview(0).cell.flatten(True)
view.max_hier()

# cell and macro outlines, macro blockages, M5 straps and M4 pins
styles = {
    "OUTLINE": ("#303030", "#d8d8d8"),
    "M4.OBS": ("#404080", "#8080c0"),
    "M4.PIN": ("#c00000", "#c00000"),
    "M5": ("#b8c8e0", "#b8c8e0"),
}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name if node.source_name else ""
    info = view.cellview(0).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = info.name if info else name
    node.visible = key in styles
    if key in styles:
        node.frame_color = int(styles[key][0][1:], 16)
        node.fill_color = int(styles[key][1][1:], 16)
        node.dither_pattern = 0 if key in ("M4.PIN", "M5.PIN") else 1
        node.width = 1
    view.set_layer_properties(layer, node)
    layer.next()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
width = 1600 if box.width() > box.height() else 800
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cell layouts merged in.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True, help="design name, the top cell")
parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs")
parser.add_argument("--gds", nargs="*", default=[], help="hardened blocks' GDS, merged ahead of the kit's cells")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
args = parser.parse_args()

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
flavours = ("R", "L", "SL")

# reader options
# The layer map and reader settings are the platform's, but its LEF list
# counts from the DEF's folder, so a DEF in any other folder loses every via
# of the technology LEF with only a warning. The LEFs are given here with
# absolute paths, and nothing next to the DEF is read.
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"] \
    + [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in flavours] \
    + [os.path.abspath(path) for path in args.lef]
cell_gds = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % flavour for flavour in flavours]
missing = [path for path in [args.def_file] + lefs + args.gds + cell_gds if not os.path.isfile(path)]
if missing:
    sys.exit("gds.py: missing input %s" % " ".join(missing))

technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# design, macros as ghost cells
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds.py: %s has no cell %s" % (args.def_file, args.top))

# layers outside the map
# The reader puts a layer that the map lacks, such as metal fill, on the next
# free GDS number, so any such layer with shapes stops the run.
errors = []
layer_map = lefdef.layer_map
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if not layer_map.is_mapped(db.LayerInfo(name)) and not top.begin_shapes_rec(index).at_end():
        errors.append("gds.py: layer %s of the DEF is not in the platform's layer map" % name)

# cell layouts
# A block's GDS comes first and fills its own cell and the kit's cells that it
# uses. Its via cells clash by name with the design's and are renamed. The
# kit's files then fill the remaining ghost cells and skip the filled ones.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
for path in args.gds:
    layout.read(path, merge)
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds:
    layout.read(path, merge)

# unused library cells
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
    layout.cell(index).prune_cell()

# cells without layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        # A ghost cell would be left out of the file, leaving its references
        # dangling, so an allowed empty cell is written as an empty structure.
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        errors.append("gds.py: cell %s has no layout" % cell.name)

if errors:
    print("\n".join(errors), file=sys.stderr)
    sys.exit(1)

save = technology.save_layout_options
save.format = "GDS2"
temporary = args.gds_file + ".tmp"
layout.write(temporary, save)
os.replace(temporary, args.gds_file)
print("gds.py: wrote %s, %d instances and %d cells under %s, empty by choice: %s"
      % (args.gds_file, top.child_instances(), len(top.called_cells()), args.top, " ".join(sorted(empty)) or "none"))

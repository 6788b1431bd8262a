"""Stream the routed top to GDS, with the kit's cells and the routed lane merged in."""

import os
import re
import sys

import klayout.db as db

top_name = "harq"
lane_name = "harq_lane"
def_file, out_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
lane_gds = os.environ["LANE_GDS"]

# Layer map and reader options from the platform's technology file, with the LEF files given by
# full path, as for the lane
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), os.environ["SRAM_LEF"],
        os.path.join(os.environ["LANE_VIEW_DIR"], f"{lane_name}.lef")]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Kit cells take their layout from the kit's GDS. The LEF views are emptied first, except the vias.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds"))
                  if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_220121a\.gds", name))
for path in cell_gds:
    layout.read(path)

# The lane comes from its own GDS. The abstract cell steps aside, the lane's stream is read with
# cells that the top already holds kept as they are, and the four placements move onto it.
abstract = layout.cell(lane_name)
if abstract is None:
    sys.exit(f"gds_top: no {lane_name} in the top's DEF")
abstract.name = f"{lane_name}_abstract"
lane_options = db.LoadLayoutOptions()
lane_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(lane_gds, lane_options)
lane = layout.cell(lane_name)
if lane is None or lane.is_empty():
    sys.exit(f"gds_top: {lane_gds} holds no {lane_name}")
placements = [instance for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]
if len(placements) != 4:
    sys.exit(f"gds_top: {len(placements)} placements of {lane_name}, not 4")
for instance in placements:
    instance.cell_index = lane.cell_index()
layout.delete_cell(abstract.cell_index())

# Only the top's own tree goes out
chip = db.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top_name)
chip_top.copy_tree(top)

# The fakeram has no layout and stays an empty black box; any other empty cell is a fault.
empty = [cell.name for cell in chip.each_cell() if cell.is_empty() and cell.name != top_name]
missing = [name for name in empty if not name.startswith("fakeram_")]
if missing:
    sys.exit(f"gds_top: no layout for {', '.join(sorted(missing))}")

pin_layers = [info for info in (chip.get_info(index) for index in chip.layer_indexes()) if info.datatype == 251]
if not pin_layers:
    sys.exit("gds_top: no pin shapes in the stream")

chip.write(out_file)
print(f"gds_top: {out_file}, {len(list(chip.each_cell()))} cells, black boxes {', '.join(sorted(empty)) or 'none'}")

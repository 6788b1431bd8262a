"""Stream the routed lane to GDS, with the kit's cell layouts merged in."""

import os
import re
import sys

import klayout.db as db

top_name = "harq_lane"
def_file, out_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Layer map and reader options from the platform's technology file. Its LEF paths are
# relative and would be looked up beside the DEF, which loses every via with only a warning,
# so the LEF files are given here by full path.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), os.environ["SRAM_LEF"]]
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cells keep their instances and take their layout from the kit's GDS. The LEF views are
# emptied first, except the vias.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds"))
                  if re.fullmatch(r"asap7sc7p5t_28_(L|R|SL)_220121a\.gds", name))
for path in cell_gds:
    layout.read(path)

# Only the lane's own tree goes out
lane = db.Layout()
lane.dbu = layout.dbu
lane_top = lane.create_cell(top_name)
lane_top.copy_tree(top)

# The fakeram has no layout and stays an empty black box; any other empty cell is a fault.
empty = [cell.name for cell in lane.each_cell() if cell.is_empty() and cell.name != top_name]
missing = [name for name in empty if not name.startswith("fakeram_")]
if missing:
    sys.exit(f"gds_lane: no layout for {', '.join(sorted(missing))}")

# Pins from the DEF are on datatype 251 and labels on 2, as the platform's map gives them
pin_layers = [info for info in (lane.get_info(index) for index in lane.layer_indexes()) if info.datatype == 251]
if not pin_layers:
    sys.exit("gds_lane: no pin shapes in the stream")

# The clock pin's M4 bar and V4 cuts join its two M5 strips inside the lane, but the reader puts
# pin shapes on datatype 251 and cuts on the label datatype 2, which the rule deck and the
# layout's connectivity don't read. clk's boxes are therefore drawn on the drawing datatypes too.
clock_boxes = 0
for layer, pin_datatype in ((40, 251), (45, 2), (50, 251)):
    source = lane.find_layer(layer, pin_datatype)
    if source is None:
        continue
    drawn = lane.layer(layer, 0)
    for shape in lane_top.shapes(source).each():
        if (shape.is_box() or shape.is_polygon()) and shape.property(1) == "clk":
            lane_top.shapes(drawn).insert(shape.polygon)
            clock_boxes += 1
if clock_boxes != 5:
    sys.exit(f"gds_lane: {clock_boxes} shapes of the clk pin drawn, 5 expected (two M5 strips, an M4 bar, two V4 cuts)")

lane.write(out_file)
print(f"gds_lane: {out_file}, {len(list(lane.each_cell()))} cells, black boxes {', '.join(sorted(empty)) or 'none'}, "
      f"{clock_boxes} clk pin shapes drawn")

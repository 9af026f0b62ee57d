# GDS of the routed top
#
# Run as: klayout -zz -r flow/top/gds.py -rd def_file=FILE -rd lane_lef=FILE -rd lane_gds=FILE -rd gds_file=FILE

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = "due_top"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
macro_lefs = [f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_128x64.lef", lane_lef]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
pin_datatype = 251
drawn_datatype = 0

# The kit ships the fakeram macros as LEF and Liberty views alone, with no
# layout, so their cells stay empty in the GDS, as the kit's own flow leaves them.
allow_empty = re.compile(r"^fakeram")


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# Read the DEF with the platform's layer map
# The LEF files are named by full path, since the technology file's own paths
# count from the DEF's folder and a via that is not found is only a warning.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + cell_lefs + macro_lefs
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} holds no cell {design}")

# Empty the cells that the LEF drew, then read the cells' layouts from the kit
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# Read the routed lane in place of its abstract
# Its copies of the kit's cells replace the ones read above, which are the same.
lane_options = pya.LoadLayoutOptions()
lane_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(lane_gds, lane_options)
lane = layout.cell("due_lane")
if lane is None or lane.is_empty():
    fail(f"{lane_gds} holds no layout of due_lane")

# Keep the top and what it places
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and not allow_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")
kept_empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"gds: {len(kept_empty)} macro cells without a layout in the kit: {', '.join(kept_empty)}")

# Draw each pin of the top on its metal too
# The pins come out on the pin datatype alone, where a wire of the next level
# up could stop short of the metal.
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, drawn_datatype)
    for shape in merged_top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(drawn).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes drawn on their metal")

# Check that every via of the DEF's wiring came through
# A via that the reader does not find is only a warning, and its cuts go
# missing from the layout.
with open(def_file) as source:
    text = source.read()
wiring = text[text.index("\nSPECIALNETS"):text.index("\nEND NETS")]
words = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring))
used = words - {"NEW", "RECT", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
missing = sorted(name for name in used if merged.cell(f"VIA_{name}") is None)
if missing:
    fail(f"{len(missing)} vias of the DEF are missing from the layout, such as {missing[0]}")
print(f"gds: all {len(used)} vias of the DEF's wiring are in the layout")

merged.write(gds_file)
print(f"gds: wrote {gds_file}")

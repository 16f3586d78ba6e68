#!/usr/bin/env python3
"""Stream out to GDS"""

import os
import re
import sys
import time

import klayout.db as db

design = os.environ.get("DESIGN", "balaton_sgm")
build_dir = os.environ.get("BUILD_DIR", "build")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
sram_cell = "sky130_sram_2kbyte_1rw1r_32x512_8"

def_path = os.environ.get("DEF", os.path.join(build_dir, "close", "final.def"))
out_dir = os.path.join(build_dir, "gds")
out_path = os.path.join(out_dir, design + ".gds")

lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(build_dir, "flow", "kit", sram_cell + ".lef"),
]
gds_files = [
    os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(kit_dir, "sky130_sram_macros", "gds", sram_cell + ".gds"),
]


def progress(message):
    print(time.strftime("%H:%M:%S"), "gds:", message, flush=True)


def fail(message):
    print("gds: error:", message, file=sys.stderr, flush=True)
    sys.exit(1)


for path in [def_path] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
os.makedirs(out_dir, exist_ok=True)

# Take the layer map from the platform's technology, and give it the LEF
# files by absolute path. The technology lists its LEF files relative to the
# DEF's folder, and a DEF read from another folder then loses every signal
# via with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

# Read the routed DEF
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_path} has no cell {design}")
progress(f"read {def_path}")

# Count the placed cells and vias that the DEF states
with open(def_path) as channel:
    text = channel.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
net_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
signal_vias = sum(1 for name in re.findall(r"\)\s+([A-Za-z_][\w.\[\]]*)", net_section)
                  if name not in ("NEW", "RECT", "MASK", "VIRTUAL"))
del text

# Empty every cell that the LEF views made, keeping the vias, then read the
# kit's layouts of the cells and macros in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)
    progress(f"merged {path}")

# Copy the design alone into the layout that is written
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

# Every cell must have a layout, and nothing may be left unplaced
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout, first {empty[:5]}")
orphans = sorted(cell.name for cell in output.each_cell()
                 if cell.name != design and cell.parent_cells() == 0)
if orphans:
    fail(f"{len(orphans)} cells are not placed in {design}, first {orphans[:5]}")

# The DEF's cells and signal vias must all be in the top cell
placed = 0
vias = 0
for instance in output_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        vias += instance.size()
    else:
        placed += instance.size()
if placed != components:
    fail(f"{placed} cells placed in the GDS, the DEF has {components}")
if vias < signal_vias:
    fail(f"{vias} vias in the GDS, the DEF's signal nets alone have {signal_vias}")
progress(f"{placed} cells, {vias} vias, {len(list(output.each_cell()))} cell layouts")

# Draw the block's pins as metal too. The technology puts a DEF pin on the
# pin datatype (16) alone, and the top joins its wires to that metal.
drawn = 0
for index in output.layer_indexes():
    info = output.get_info(index)
    if info.datatype != 16 or not 68 <= info.layer <= 72:
        continue
    shapes = output_top.shapes(index)
    if shapes.is_empty():
        continue
    target = output.layer(info.layer, 20)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons):
        output_top.shapes(target).insert(shape)
        drawn += 1
progress(f"{drawn} pin shapes drawn")

# Merge the nitride poly cuts (NPC, 95/20) of neighbouring cells that face
# each other closer than 0.27 um, as the kit's rule npc.2 asks, with a box
# over each gap in the top cell. Some pairs of cells leave such a gap when
# they abut (an o21ai_1 beside an and2_0 in the base).
npc_layer = output.layer(95, 20)
npc = db.Region(output_top.begin_shapes_rec(npc_layer))
gaps = npc.space_check(int(round(0.27 / output.dbu)), False, db.Metrics.Projection)
for gap in gaps.each():
    output_top.shapes(npc_layer).insert(gap.bbox())
progress(f"{gaps.count()} NPC gaps under 0.27 um merged")

output.write(out_path)
progress(f"wrote {out_path}")

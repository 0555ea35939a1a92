#!/usr/bin/env python3
# GDS of the final layout

import os
import sys

import klayout.db as db

definition, gds = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref")

# Take the layer map from the platform's technology and the LEFs from the flow
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so give it absolute ones
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = False

# Draw the cells and SRAMs from the kit's layouts rather than their abstracts
macros = [os.path.join(kit, "sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")]
for lef in os.environ["MACRO_LEFS"].split():
    name = os.path.splitext(os.path.basename(lef))[0]
    macros.append(os.path.join(kit, "sky130_sram_macros/gds", name + ".gds"))
lefdef.macro_layout_files = macros
lefdef.macro_resolution_mode = 2
print(f"gds: reading {definition} with {len(macros)} layout files")
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Every cell must have come from a layout, not from a LEF abstract
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"gds: FAIL {len(empty)} cells without a layout, such as {empty[:5]}")
    sys.exit(1)

# Copy the top-level pin shapes from datatype 16 to 20, so that wires of the
# level above and the DRC deck see them as metal
copied = 0
for metal in range(67, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: copied {copied} pin shapes to the drawing layers")

layout.write(gds)
print(f"gds: wrote {gds} with {layout.cells()} cells")

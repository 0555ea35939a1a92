#!/usr/bin/env python3
# SRAM clock gate picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

GATE_SUFFIXES = ("u_port0_gate.u_cell", "u_port1_gate.u_cell")
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_4"
GATE_COUNT = 20
MARKER_SIZE = 40.0


def fail(message):
    print(f"gate-picture: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: gate_picture.py <routed DEF> <PNG>")
definition, picture = sys.argv[1], sys.argv[2]
if not os.path.isfile(definition):
    fail(f"{definition} is missing")
for variable in ("TECH_LEF", "SC_LEF", "MACRO_LEFS", "FLOW_HOME"):
    if not os.environ.get(variable):
        fail(f"{variable} is not set")

# Read the routed DEF over the technology, cell and SRAM LEFs, keeping instance names
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so give it absolute ones
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
print(f"gate-picture: reading {definition}")
try:
    index = view.load_layout(definition, options, True)
except RuntimeError as error:
    fail(f"cannot read {definition}: {error}")
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Find the clock gates by instance name
gates = []
for instance in top.each_inst():
    name = instance.property("name")
    if name is None or not str(name).endswith(GATE_SUFFIXES):
        continue
    cell = instance.cell.name
    if cell != GATE_CELL:
        fail(f"{name} is a {cell}, not a {GATE_CELL}")
    gates.append((str(name), instance.dbbox()))
for name, box in sorted(gates, key=lambda gate: gate[0]):
    print(f"gate-picture: {name} at ({box.center().x:.2f}, {box.center().y:.2f}) um")
if len(gates) != GATE_COUNT:
    fail(f"found {len(gates)} SRAM clock gates, expected {GATE_COUNT}")

# Mark each gate with a square on a layer of its own
marker_layer = layout.layer(db.LayerInfo(1000, 0, "gate_marker"))
half = MARKER_SIZE / 2
for name, box in gates:
    center = box.center()
    top.shapes(marker_layer).insert(db.DBox(center.x - half, center.y - half, center.x + half, center.y + half))

# Draw the layout, then the markers above it
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyp"))
marker = lay.LayerPropertiesNode()
marker.source = f"1000/0@{index + 1}"
marker.fill_color = 0xff0000
marker.frame_color = 0xff0000
marker.dither_pattern = 0
marker.width = 2
view.insert_layer(view.end_layers(), marker)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 500, 800)
print(f"gate-picture: wrote {picture} with {len(gates)} SRAM clock gates marked")

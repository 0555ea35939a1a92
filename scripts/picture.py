#!/usr/bin/env python3
# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]

# Read the placed DEF over the technology, cell and SRAM LEFs, without the grid
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so give it absolute ones
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.macro_resolution_mode = 1

# Draw it without text and save a small image
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(picture, 500, 800)
print(f"picture: wrote {picture}")

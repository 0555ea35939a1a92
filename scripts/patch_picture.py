#!/usr/bin/env python3
# Picture of the metal-only change

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, changed_path, used_path, picture = sys.argv[1:5]
with open(changed_path) as handle:
    changed = set(handle.read().split())
with open(used_path) as handle:
    used = set(handle.read().split())

# Read the DEF with each wire's net as a property
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.net_property_name = "net"
lefdef.instance_property_name = "instance"
lefdef.macro_resolution_mode = 1
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Draw the changed nets' wires, the taken spares, enlarged to show, and the other spares
sketch = db.Layout()
sketch.dbu = layout.dbu
canvas = sketch.create_cell("patch")
wires = sketch.layer(1, 0)
taken = sketch.layer(2, 0)
others = sketch.layer(3, 0)
drawn = 0
for index in layout.layer_indexes():
    if not layout.get_info(index).name.startswith(("met", "via", "mcon")):
        continue
    for shape in top.shapes(index).each():
        if shape.has_prop_id() and shape.property("net") in changed:
            canvas.shapes(wires).insert(shape.bbox())
            drawn += 1
for instance in top.each_inst():
    name = instance.property("instance") if instance.has_prop_id() else None
    box = instance.bbox()
    if name is None:
        continue
    if name in used:
        canvas.shapes(taken).insert(box.enlarged(2000, 2000))
    elif name.startswith("spare_"):
        canvas.shapes(others).insert(box)
if drawn == 0:
    print("patch-picture: FAIL no wire of a changed net was found")
    sys.exit(1)

# Zoom to the change
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(sketch, True)
for layer, colour in ((others, "#a0c0ff"), (taken, "#d02020"), (wires, "#202020")):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{sketch.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
box = db.Box()
for shape in canvas.shapes(wires).each():
    box += shape.bbox()
view.zoom_box(box.enlarged(40000, 40000).to_dtype(sketch.dbu))
view.max_hier()
view.save_image(picture, 800, 600)
print(f"patch-picture: {drawn} wire shapes of {len(changed)} changed nets, {len(used)} taken spares, in {picture}")

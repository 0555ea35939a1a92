#!/usr/bin/env python3
# Picture of the metal-only change

import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Sizes in pixels
DIE_WIDTH = 600
DIE_HEIGHT = 900
MARGIN = 16
LEGEND = 320
LINE_SPACING = 22
CHARACTER_WIDTH = 9


def fail(message):
    print(f"patch-picture: FAIL {message}")
    sys.exit(1)


def read_names(path):
    # The lists keep the DEF's escapes, as in bank\[0\], which the reader drops
    with open(path) as handle:
        return {re.sub(r"\\(.)", r"\1", name) for name in handle.read().split()}


def read_macros(path):
    with open(path) as handle:
        return {match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE)}


def wrap(name, columns):
    # Break after dots to fit
    lines = [""]
    for part in re.findall(r"[^.]+\.?", name):
        if lines[-1] and len(lines[-1]) + len(part) > columns:
            lines.append("")
        lines[-1] += part
    return "\n".join(lines)


def bar_length(span):
    # Round down to 1, 2 or 5
    power = 10 ** math.floor(math.log10(span))
    return max(step * power for step in (1, 2, 5) if step * power <= span)


def label(shapes, text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


# Check the inputs
if len(sys.argv) != 5:
    fail("usage: patch_picture.py DEF CHANGED_NETS USED_SPARES PICTURE")
definition, changed_path, used_path, picture = sys.argv[1:5]
for variable in ("TECH_LEF", "SC_LEF", "MACRO_LEFS"):
    if not os.environ.get(variable, "").strip():
        fail(f"{variable} is not set")
macro_lefs = os.environ["MACRO_LEFS"].split()
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + macro_lefs
for path in [definition, changed_path, used_path] + lefs:
    if not os.path.isfile(path):
        fail(f"no file {path}")
if not os.path.isdir(os.path.dirname(os.path.abspath(picture))):
    fail(f"no folder for {picture}")
changed = read_names(changed_path)
used = read_names(used_path)
if not changed:
    fail(f"no changed net in {changed_path}")
macro_cells = set()
for path in macro_lefs:
    macro_cells |= read_macros(path)

# Read the DEF with names
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
# The reader finds relative LEF paths from the DEF's folder, so give it absolute ones
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_special_routing = False
lefdef.net_property_name = "net"
lefdef.instance_property_name = "instance"
lefdef.macro_resolution_mode = 1
print(f"patch-picture: reading {definition}")
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# Find the die area
die = db.Box()
for index in layout.layer_indexes():
    if layout.get_info(index).name == lefdef.cell_outline_layer:
        die += top.bbox_per_layer(index)
if die.empty():
    fail(f"no die area in {definition}")

# Collect the changed wires
wires = db.Region()
wired = set()
for index in layout.layer_indexes():
    if not re.fullmatch(r"li1|mcon|met\d|via\d?", layout.get_info(index).name):
        continue
    for shape in top.shapes(index).each():
        if shape.has_prop_id() and shape.property("net") in changed:
            wires.insert(shape.bbox())
            wired.add(shape.property("net"))
missing = sorted(changed - wired)
if missing:
    fail(f"{len(missing)} of {len(changed)} changed nets have no wire in {definition}, such as {missing[:5]}")

# Find SRAMs and spares
macros = {}
taken = {}
others = []
for instance in top.each_inst():
    name = instance.property("instance") if instance.has_prop_id() else None
    if name is None:
        continue
    if instance.cell.name in macro_cells:
        macros[name] = instance.bbox()
    elif name in used:
        taken[name] = instance.bbox()
    elif name.startswith("spare_"):
        others.append(instance.bbox())
missing = sorted(used - set(taken))
if missing:
    fail(f"{len(missing)} of {len(used)} taken spares are not in {definition}, such as {missing[:5]}")
if not macros:
    fail(f"no instance of the macros of MACRO_LEFS in {definition}")
print(f"patch-picture: {wires.count()} wire shapes, {len(taken)} taken and {len(others)} other spares, {len(macros)} SRAMs")

# Fit the die and legend
pixel_units = max(die.width() / DIE_WIDTH, die.height() / DIE_HEIGHT)
pixel = pixel_units * layout.dbu
width = round(die.width() / pixel_units) + 2 * MARGIN + LEGEND
height = round(die.height() / pixel_units) + 2 * MARGIN
die_box = die.to_dtype(layout.dbu)
frame = db.DBox(die_box.left - MARGIN * pixel, die_box.bottom - MARGIN * pixel,
                die_box.left + (width - MARGIN) * pixel, die_box.top + MARGIN * pixel)

# Sketch layers, bottom first
sketch = db.Layout()
sketch.dbu = layout.dbu
canvas = sketch.create_cell("patch")
styles = {
    "die": ("#ffffff", "#404040", 2),
    "sram": ("#e6eaf2", "#8a96ac", 1),
    "other": ("#9cc0ea", "#9cc0ea", 1),
    "halo": ("#ffe27a", "#ffe27a", 1),
    "wire": ("#1a1a1a", "#1a1a1a", 1),
    "taken": ("#e02424", "#8c0f0f", 1),
    "ink": ("#202020", "#202020", 1),
    "text": ("#202020", "#ffffff", 1),
}
shapes = {name: canvas.shapes(sketch.layer(number + 1, 0)) for number, name in enumerate(styles)}

# Draw die and SRAMs
shapes["die"].insert(die)
for name, box in macros.items():
    shapes["sram"].insert(box)
    center = box.to_dtype(layout.dbu).center()
    label(shapes["text"], wrap(name, box.width() / pixel_units / CHARACTER_WIDTH - 2), center.x, center.y, db.HAlign.HAlignCenter)

# Draw the change
# A cell is less than a pixel here, so each spare is a mark of a few pixels
for box in others:
    shapes["other"].insert(db.Box(box.center(), box.center()).enlarged(round(1.5 * pixel_units)))
shapes["halo"].insert(wires.sized(round(3 * pixel_units)))
shapes["wire"].insert(wires.merged())
for box in taken.values():
    shapes["taken"].insert(db.Box(box.center(), box.center()).enlarged(round(4 * pixel_units)))

# Draw the legend
x = die_box.right + 2 * MARGIN * pixel
y = die_box.top - 8 * pixel
label(shapes["text"], f"{top.name}: metal-only change", x, y)
y -= 1.5 * LINE_SPACING * pixel
entries = [
    ("sram", 20, 12, f"SRAM macros ({len(macros)})"),
    ("halo", 20, 8, f"changed nets ({len(changed)})"),
    ("taken", 8, 8, f"spare cells taken ({len(taken)})"),
    ("other", 3, 3, f"spare cells not taken ({len(others)})"),
]
for layer, swatch_width, swatch_height, text in entries:
    shapes[layer].insert(db.DBox(x, y - swatch_height / 2 * pixel, x + swatch_width * pixel, y + swatch_height / 2 * pixel))
    if layer == "halo":
        shapes["wire"].insert(db.DBox(x, y - 0.5 * pixel, x + swatch_width * pixel, y + 0.5 * pixel))
    label(shapes["text"], text, x + 28 * pixel, y)
    y -= LINE_SPACING * pixel
label(shapes["text"], f"die {die_box.width():.0f} × {die_box.height():.0f} µm", x, y)
y -= LINE_SPACING * pixel
label(shapes["text"], "spares marked, not to scale", x, y)

# Draw the scale bar
length = bar_length(die_box.width() / 4)
y -= 1.5 * LINE_SPACING * pixel
shapes["ink"].insert(db.DBox(x, y - 1.5 * pixel, x + length, y + 1.5 * pixel))
for end in (x, x + length):
    shapes["ink"].insert(db.DBox(end - 0.5 * pixel, y - 5 * pixel, end + 0.5 * pixel, y + 5 * pixel))
label(shapes["text"], f"{length:g} µm", x + length / 2, y - 8 * pixel, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
# A text's origin is drawn as a dot in its layer's frame colour, which the text layer hides
view.set_config("text-color", styles["text"][0])
view.show_layout(sketch, True)
for number, (fill, border, line) in enumerate(styles.values()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(border[1:], 16)
    properties.dither_pattern = 0
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
print(f"patch-picture: {wires.count()} wire shapes of {len(changed)} changed nets, {len(used)} taken spares, "
      f"over {len(macros)} SRAMs, {width} x {height} pixels in {picture}")

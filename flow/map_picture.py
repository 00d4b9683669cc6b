# picture of a map of figures per bin, with the outline, macros, keep-out,
# pins and marked places drawn over it, a title and a legend
# klayout -zz -r flow/map_picture.py -rd figures=CSV -rd outline=TXT -rd image=PNG
#   -rd kind=density|congestion -rd level=NAME -rd revision=NAME

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay


# KLayout ends with status 0 on sys.exit with a message, so a failure
# prints its message and exits with 1.
def fail(message):
    print(f"map picture: {message}", file=sys.stderr)
    sys.exit(1)


# shades from blue to red, each from its lower bound in %
SHADES = {
    "density": [(0, 0x1a3d7c), (10, 0x2f7fbf), (20, 0x3fa0c0), (30, 0x3fae5a), (40, 0x9cc23c),
                (50, 0xe0c040), (60, 0xe09a30), (70, 0xe07020), (80, 0xd84418), (90, 0xd01010)],
    "congestion": [(0, 0x1a3d7c), (20, 0x2f7fbf), (40, 0x3fae5a), (60, 0xe0c040), (80, 0xe07020), (100, 0xd01010)],
}
TITLES = {
    "density": "cell area over free row area in each bin",
    "congestion": "global route, nets over adjusted tracks in each gcell",
}

if kind not in SHADES:
    fail(f"kind {kind}, expected density or congestion")
title = f"{level}, {revision} revision: {TITLES[kind]}"
bounds = [low for low, _ in SHADES[kind]]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
shade_layers = [layout.layer(number, 0) for number in range(len(bounds))]
macro_layer = layout.layer(20, 0)
keepout_layer = layout.layer(21, 0)
line_layer = layout.layer(22, 0)
pin_layer = layout.layer(23, 0)
marker_layer = layout.layer(24, 0)
text_layer = layout.layer(25, 0)

bins = 0
with open(figures) as table:
    for row in csv.DictReader(table):
        value = float(row["value (%)"])
        step = max(index for index, low in enumerate(bounds) if value >= low)
        box = db.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        top.shapes(shade_layers[step]).insert(box)
        bins += 1
if not bins:
    fail(f"{figures} holds no figures")


def frame(box, width):
    corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
    top.shapes(line_layer).insert(db.DPath(corners, width))


shapes = {"die": [], "macro": [], "blockage": [], "pin": [], "marker": []}
names = []
# "overflow none": the route ended with no gcell over capacity, so the
# router wrote no report of such gcells
no_overflow = False
with open(outline) as listing:
    for line in listing:
        kind_of_shape, *fields = line.split()
        if kind_of_shape == "overflow" and fields == ["none"]:
            no_overflow = True
            continue
        if kind_of_shape not in shapes or len(fields) not in (4, 5):
            fail(f"{outline} has an unknown line: {line.strip()}")
        box = db.DBox(*(float(value) for value in fields[:4]))
        shapes[kind_of_shape].append(box)
        if len(fields) == 5:
            names.append((box, fields[4]))
if len(shapes["die"]) != 1:
    fail(f"{outline} gives no single die")
die = shapes["die"][0]

# Pins and marked places are far smaller than a pixel, so each gets a
# square of a fixed share of the die.
mark = die.height() / 60
line_width = die.height() / 400
frame(die, line_width)
for box in shapes["macro"]:
    if kind == "density":
        top.shapes(macro_layer).insert(box)
    frame(box, line_width)
for box in shapes["blockage"]:
    top.shapes(keepout_layer).insert(box)
    frame(box, line_width)
for box in shapes["pin"]:
    top.shapes(pin_layer).insert(db.DBox(box.center(), box.center()).enlarged(mark / 2, mark / 2))
for box in shapes["marker"]:
    square = db.DBox(box.center(), box.center()).enlarged(mark / 2, mark / 2)
    top.shapes(marker_layer).insert(db.DPath([square.p1, db.DPoint(square.left, square.top), square.p2,
                                              db.DPoint(square.right, square.bottom), square.p1], line_width))


# Text goes in as polygons, which need no font in the viewer.
def text(string, x, y, size):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, size)
    glyphs.move(db.DVector(x, y).to_itype(layout.dbu))
    top.shapes(text_layer).insert(glyphs)


# names of the macros that are large enough to hold them
for box, name in names:
    name_size = min(die.height() / 25, box.width() / (0.8 * len(name)))
    if box.height() > die.height() / 4:
        text(name, box.center().x - 0.4 * name_size * len(name), box.center().y - name_size / 2, name_size)

# title above the die, legend to its right
size = die.height() / 28
text(title, die.left, die.top + 0.8 * size, size)
step_height = die.height() / (len(bounds) + 4)
legend_x = die.right + die.height() / 20
for index, low in enumerate(bounds):
    y = die.bottom + index * step_height
    top.shapes(shade_layers[index]).insert(db.DBox(legend_x, y, legend_x + step_height * 0.8, y + step_height * 0.8))
    high = bounds[index + 1] if index + 1 < len(bounds) else None
    label = f"{low} to {high}%" if high is not None else f"{low}% and over"
    text(label, legend_x + step_height, y + step_height * 0.15, size * 0.8)
notes = []
if shapes["macro"]:
    notes.append("macros outlined")
if shapes["blockage"]:
    notes.append("keep-out hatched")
if shapes["pin"]:
    notes.append("pins magenta")
if shapes["marker"]:
    notes.append("black squares: over capacity")
    notes.append("in the router's report")
if no_overflow:
    if shapes["marker"]:
        fail(f"{outline} gives over-capacity gcells and none")
    notes.append("the router left no gcell")
    notes.append("over capacity")
top_note = die.bottom + (len(bounds) + 0.3 + (len(notes) - 1) * 0.8) * step_height
for number, note in enumerate(notes):
    text(note, legend_x, top_note - number * 0.8 * step_height, size * 0.7)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "map"

# The last layer in the list is drawn on top.
styles = [(layer, color, 0) for layer, (_, color) in zip(shade_layers, SHADES[kind])] + [
    (macro_layer, 0xd8d8d8, 0),
    (keepout_layer, 0x808080, 5),
    (line_layer, 0x000000, 0),
    (pin_layer, 0xc000c0, 0),
    (marker_layer, 0x000000, 0),
    (text_layer, 0x000000, 0),
]
for layer, color, dither in styles:
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
area = top.dbbox().enlarged(size, size)
view.zoom_box(area)
width = 1000
view.save_image(image, width, int(width * area.height() / area.width()))
if not os.path.isfile(image) or not os.path.getsize(image):
    fail(f"{image} was not written")
print(f"map picture: {image}, {bins} bins")

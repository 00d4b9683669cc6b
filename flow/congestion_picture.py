# picture of a congestion map: gcells shaded by use, die and macros outlined
# klayout -zz -r flow/congestion_picture.py -rd figures=CSV -rd outline=TXT -rd image=PNG

import csv

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# shades in steps of 20% of the capacity, the last for full gcells
steps = [(0, 0x1a3d7c), (20, 0x2f7fbf), (40, 0x3fae5a), (60, 0xe0c040), (80, 0xe07020), (100, 0xd01010)]
layers = [layout.layer(number, 0) for number in range(len(steps))]
with open(figures) as table:
    for row in csv.DictReader(table):
        value = float(row["value (%)"])
        step = max(index for index, (low, _) in enumerate(steps) if value >= low)
        box = db.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        top.shapes(layers[step]).insert(box)

edges = layout.layer(len(steps), 0)
with open(outline) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = db.DBox(*(float(value) for value in corners))
        corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
        top.shapes(edges).insert(db.DPath(corners, 0.2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
for number, (_, color) in enumerate(steps + [(0, 0x000000)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 1000)

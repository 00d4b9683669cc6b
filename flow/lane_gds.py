# Lane layout for the top's GDS, with the lane's own via cells renamed
# klayout -zz -r flow/lane_gds.py -rd lane=GDS -rd out=GDS

import sys

import klayout.db as db

layout = db.Layout()
layout.read(lane)
block = layout.cell("trfe_lane")
if block is None:
    print(f"lane_gds: {lane} has no cell trfe_lane", file=sys.stderr)
    sys.exit(1)

# The merge adds a read cell's shapes to the cell of the same name. The
# lane's generated vias share names with the top's but not their
# enclosures, which shorted the supplies at the top, so they get names of
# their own. The kit's cells come from the kit's files, so they stay empty
# here rather than being drawn twice.
renamed = 0
for cell in layout.each_cell():
    if cell.cell_index() == block.cell_index():
        continue
    if cell.name.startswith("VIA"):
        cell.name = "trfe_lane_" + cell.name
        renamed += 1
    else:
        cell.clear()

layout.write(out)
print(f"lane_gds: {out}, {renamed} via cells renamed")

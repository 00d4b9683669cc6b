# GDS of a routed level: its DEF with the kit's cell layouts merged in
# klayout -zz -r flow/merge_gds.py -rd views=VIEWS -rd layout=DEF -rd top=NAME -rd out=GDS

import re
import sys

import klayout.db as db

tech_file, lefs, cell_files, empty = None, [], [], []
with open(views) as listing:
    for line in listing:
        kind, path = line.split()
        if kind == "tech":
            tech_file = path
        elif kind == "lef":
            lefs.append(path)
        elif kind == "gds":
            cell_files.append(path)
        elif kind == "empty":
            empty.append(re.compile(path))

# The technology's LEF paths count from the DEF's folder, so they are given
# whole here; otherwise the GDS loses its vias with no more than a warning.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

merged = db.Layout()
merged.read(layout, options)
design = merged.cell(top)
if design is None:
    print(f"merge_gds: {layout} has no cell {top}", file=sys.stderr)
    sys.exit(1)

# The DEF reader draws each cell from its LEF. Those drawings go, and the
# cell layouts take their place; vias keep theirs.
used = set()
for cell in merged.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        used.add(cell.name)
        cell.clear()
for path in cell_files:
    merged.read(path)

missing = [name for name in sorted(used)
           if merged.cell(name).is_empty() and not any(pattern.fullmatch(name) for pattern in empty)]
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}", file=sys.stderr)
    sys.exit(1)

# Only the design and what it places go out.
stream = db.Layout()
stream.dbu = merged.dbu
stream.create_cell(top).copy_tree(design)
stream.write(out)
print(f"merge_gds: {out}, {len(used)} cells")

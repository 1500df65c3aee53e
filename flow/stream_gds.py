# GDS stream of a routed layout

import re
import sys

import klayout.db as db

# Read the arguments: technology, DEF, output, cell libraries, LEF files and
# the cells that may have no layout
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
technology_file = arguments["tech"]
def_file = arguments["def"]
output = arguments["out"]
gds_files = arguments["gds"].split()
lef_files = arguments["lefs"].split()
black_boxes = re.compile(arguments.get("black_boxes", "^$"))

# Read the DEF with the platform's layer map and every LEF named outright,
# since the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Find the masters that the LEF files define
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

# Replace each master's abstract by its layout from the cell libraries
found = {}
libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in masters and cell.name not in found:
            found[cell.name] = (library, cell.cell_index())
    libraries.append(library)
    print(f"gds: read {path}")

replaced = 0
emptied = []
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters or cell.cell_index() == top.cell_index():
        continue
    cell.clear()
    if cell.name in found:
        library, index = found[cell.name]
        cell.copy_tree(library.cell(index))
        replaced += 1
    elif black_boxes.search(cell.name):
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

print(f"gds: {replaced} cells from the libraries, black boxes: {', '.join(sorted(emptied)) or 'none'}")
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

layout.write(output)
print(f"gds: wrote {output}")

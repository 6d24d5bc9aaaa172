import re
import sys

import pya

# INPUTS
# KLayout passes each -rd setting as a global string: def_file, gds_file,
# tech (the .lyt), lefs and cells (lists split on spaces) and allow_empty
# (a pattern of macro names that have no layout).
lef_files = lefs.split()
cell_files = cells.split()
empty_allowed = re.compile(allow_empty)

# CELL LAYOUTS
libraries = []
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
known = set()
for library in libraries:
    known.update(cell.name for cell in library.each_cell())

# DEF WITH CELLS
# The LEF files are named with their full paths, because the technology's
# own list counts from the DEF's folder and loses the vias elsewhere. Every
# macro is taken from the cell layouts, none from its LEF abstract.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = libraries
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MISSING CELLS
# Vias come from the DEF and LEF with their own shapes. Any other instance
# whose cell stayed empty found no layout.
missing = []
empty = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in known or not cell.is_empty():
        continue
    if empty_allowed.fullmatch(cell.name):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    print("no layout for: %s" % " ".join(sorted(set(missing))))
    sys.exit(1)
print("cells without a layout, as allowed: %s" % " ".join(sorted(set(empty))))

layout.write(gds_file)
print("wrote %s, top cell %s" % (gds_file, top.name))

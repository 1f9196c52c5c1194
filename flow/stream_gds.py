# ======================================================================
# stream_gds.py    final DEF streamed to GDS with cell layouts
# ======================================================================
# Run in KLayout: klayout -zz -rd def_file=... -rd tech_file=...
#   -rd lef_files="..." -rd cell_gds="..." -rd empty_cells=REGEX
#   -rd gds_file=... -r flow/stream_gds.py

import re
import sys

import pya

# ----------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, which
# loses the vias of a DEF read from anywhere else. The LEF files are
# given here by full path instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
design_cells = {layout.cell(index).name for index in top.called_cells()}

# ----------------------------------------------------------------------
# Cell layouts over the LEF views
# ----------------------------------------------------------------------
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
with_layout = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    with_layout.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# ----------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------
# Every master of the LEF files that the design uses needs a layout, but
# for those that empty_cells names (the macros have an abstract only).
masters = set()
for path in lef_files.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
allowed = re.compile(empty_cells)
missing = sorted(name for name in (design_cells & masters) - with_layout
                 if not allowed.fullmatch(name))
if missing:
    print("stream_gds: no layout for " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(gds_file)
print("stream_gds: wrote %s, top %s, %d cells" % (gds_file, top.name, layout.cells()))

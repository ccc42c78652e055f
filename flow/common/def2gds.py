# ============================================================================
# def2gds.py
# Stream a routed DEF to GDS with the kit's cells
# ============================================================================

# klayout -zz -rd def_file=... -rd gds=... -rd lefs=... -rd cells=... -rd tech=... -r def2gds.py
# Cells stay instances of the kit's layouts. Every cell that the DEF places
# must be found in the kit's GDS files, or the run fails.

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# kit cells
library = pya.Layout()
for path in cells.split():
    library.read(path)

missing = []
replaced = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name.upper().startswith("VIA") or "_VIA" in cell.name.upper():
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("def2gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds)
print("def2gds: %s with %d kit cells" % (gds, replaced))

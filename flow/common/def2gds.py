# ============================================================================
# def2gds.py
# Stream a routed DEF to GDS with the kit's cells
# ============================================================================

# klayout -zz -rd def_file=... -rd gds=... -rd lefs=... -rd cells=... -rd tech=... -r def2gds.py
# Every cell that the DEF places must be the top cell of one of the GDS files
# in cells (a kit library or a hardened block), or the run fails.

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

# ----------------------------------------------------------------------------
# Library of masters
# ----------------------------------------------------------------------------

# A hardened block's GDS holds the kit cells again. Those copies are skipped
# on reading, so the block's instances use the kit's own cells.
library = pya.Layout()
library.dbu = layout.dbu
masters = set()
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    part = pya.Layout()
    part.read(path)
    if abs(part.dbu - layout.dbu) > 1e-12:
        print("def2gds: %s has a database unit of %g, the DEF %g" % (path, part.dbu, layout.dbu))
        sys.exit(1)
    masters.update(cell.name for cell in part.top_cells())
    library.read(path, reading)

# ----------------------------------------------------------------------------
# Copy by name
# ----------------------------------------------------------------------------

# A master's children map onto cells of the same name where the DEF already
# placed them, so every kit cell appears once. Other children (the block's
# own vias) get cells of their own.
filled = {}


def target_of(source):
    index = source.cell_index()
    if index in filled:
        return filled[index]
    target = layout.cell(source.name) if source.name in masters else None
    if target is None:
        target = layout.create_cell(source.name)
    filled[index] = target.cell_index()
    target.clear()
    for layer in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = target_of(library.cell(inst.cell_index))
        target.insert(array)
    return target.cell_index()


# The loop walks a copy of the cell list, because copying adds cells.
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name not in masters:
        if cell.name.upper().startswith("VIA") or "_VIA" in cell.name.upper():
            continue
        missing.append(cell.name)
        continue
    target_of(library.cell(cell.name))
    replaced += 1

if missing:
    print("def2gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

duplicates = sorted(cell.name for cell in layout.each_cell() if "$" in cell.name and cell.name.split("$")[0] in masters)
if duplicates:
    print("def2gds: masters copied twice: " + ", ".join(duplicates))
    sys.exit(1)

layout.write(gds)
print("def2gds: %s with %d masters, %d cells in all" % (gds, replaced, layout.cells()))

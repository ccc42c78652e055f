# ============================================================================
# def2gds.py
# Stream a routed DEF to GDS with the kit's cells
# ============================================================================

# klayout -zz -rd def_file=... -rd gds=... -rd lefs=... -rd cells=... -rd tech=... -r def2gds.py
# Every cell that the DEF places must be the top cell of one of the GDS files
# in cells (a kit library or a hardened block), or the run fails. Kit
# libraries come first in cells, because a name is taken from the first file
# that holds it.

import re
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
# Masters
# ----------------------------------------------------------------------------

# Each file is read into a layout of its own, so that two files can never
# merge cells of one name. A master is known by its file and cell index.
parts = []
masters = {}
for path in cells.split():
    part = pya.Layout()
    part.read(path)
    if abs(part.dbu - layout.dbu) > 1e-12:
        print("def2gds: %s has a database unit of %g, the DEF %g" % (path, part.dbu, layout.dbu))
        sys.exit(1)
    parts.append(part)
    for cell in part.top_cells():
        masters.setdefault(cell.name, (len(parts) - 1, cell.cell_index()))

# ----------------------------------------------------------------------------
# Copy by name
# ----------------------------------------------------------------------------

# A master's children that are masters themselves (a block's kit cells) map
# onto the kit's own cells, so every kit cell appears once. A block's other
# children (its own vias) are renamed with the block's name in front,
# because the DEF's vias of the level above use the same names.
filled = {}


def target_of(source, block):
    if source in filled:
        return filled[source]
    library = parts[source[0]]
    name = library.cell(source[1]).name
    if name in masters and masters[name] != source:
        filled[source] = target_of(masters[name], None)
        return filled[source]
    if name in masters:
        target = layout.cell(name) or layout.create_cell(name)
        owner = name
    else:
        owner = block
        name = "%s_%s" % (block, name)
        if layout.cell(name) is not None:
            print("def2gds: the name %s is taken twice" % name)
            sys.exit(1)
        target = layout.create_cell(name)
    filled[source] = target.cell_index()
    target.clear()
    origin = library.cell(source[1])
    for layer in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(layer))).insert(origin.shapes(layer))
    for inst in origin.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = target_of((source[0], inst.cell_index), owner)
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
    target_of(masters[cell.name], None)
    replaced += 1

if missing:
    print("def2gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# KLayout makes a name unique by adding "$N", which hides a clash.
numbered = sorted(cell.name for cell in layout.each_cell() if re.search(r"\$\d*$", cell.name))
if numbered:
    print("def2gds: cells named twice: " + ", ".join(numbered))
    sys.exit(1)

layout.write(gds)
print("def2gds: %s with %d masters, %d cells in all" % (gds, replaced, layout.cells()))

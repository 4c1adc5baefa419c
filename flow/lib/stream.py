import pya

# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so
# they are replaced by absolute ones, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top_index = layout.cell(design).cell_index()

# cells keep their names and are filled from the cell libraries' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
# a block's stream carries the cells again, which replace the copies already read
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for stream in streams.split():
    layout.read(stream, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if not any(name.startswith(prefix) for prefix in black_boxes.split())]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if orphans:
    raise RuntimeError("orphan cells: " + " ".join(sorted(orphans)))
print("stream: %d cells, black boxes %s" % (result.cells(), " ".join(sorted(empty))))
result.write(output)

# A block's layout as the top's GDS merge reads it. The merge loads the kit's cells and then each
# block's GDS into one layout, adding up the shapes of cells that share a name, so the block's own
# copies of the standard cells and vias would each be drawn twice. The standard cells are left
# empty here, to be filled from the kit, and every other cell below the block is renamed.
import pya

kit_cells = set()
for name in library.split():
    kit = pya.Layout()
    kit.read(name)
    kit_cells.update(cell.name for cell in kit.each_cell() if not cell.is_empty())

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"block gds: no cell {top} in {input}")

emptied = renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name in kit_cells:
        cell.clear_shapes()
        emptied += 1
    else:
        cell.name = f"{top}_{cell.name}"
        renamed += 1

for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        raise RuntimeError(f"block gds: {cell.name} is a second top cell")

layout.write(output)
print(f"block gds: {emptied} kit cells left empty, {renamed} cells renamed with the prefix {top}_")

import os
import re
import sys
from collections import Counter

import klayout.db as db

design = os.environ["DESIGN_NAME"]
part = os.environ["PART_CELL"]
memory = os.environ["MEMORY_CELL"]
view_dir = os.environ["HANDOFF_DIR"]
faults = []


def fault(message):
    faults.append(message)
    print(f"FAULT {message}")


def finish(summary=""):
    with open(os.environ["REPORT_FILE"], "w") as report:
        if faults:
            report.write(f"FAIL handoff-check gds: {len(faults)} faults, first: {faults[0]}\n")
        else:
            report.write(f"PASS handoff-check gds: {summary}\n")
    sys.exit(1 if faults else 0)


def load(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fault(f"{path} is missing or empty")
        finish()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fault(f"{path}: {error}")
        finish()
    return layout


# Shapes of a cell and the cells below it, by cell and layer, each shape once, with repeats
# counted apart. In the top's layout the cells below the tile other than the kit's carry the
# tile's name as a prefix, which is taken off before the two layouts are compared.
def shapes(layout, cell, prefix=""):
    found = {}
    repeats = 0
    for child in [cell.cell_index()] + list(cell.called_cells()):
        name = layout.cell(child).name
        if prefix and name.startswith(prefix):
            name = name[len(prefix):]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            listed = [shape.to_s() for shape in layout.cell(child).shapes(index).each()]
            if listed:
                found[(name, info.layer, info.datatype)] = set(listed)
                repeats += len(listed) - len(set(listed))
    return found, repeats


layout = load(os.path.join(view_dir, f"{design}.gds"))
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {layout.cells()} cells, top cells {', '.join(tops)}, dbu {layout.dbu} um")
if tops != [design]:
    fault(f"the top cells are {tops}, not {design} alone")
    finish()
top = layout.cell(design)
placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())

# die against the abstract
with open(os.path.join(view_dir, f"{design}.lef")) as handle:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.MULTILINE)
box = top.dbbox()
print(f"{design}: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um"
      + (f", abstract {size.group(1)} x {size.group(2)} um" if size else ""))
if not size or box.width() > float(size.group(1)) + 0.5 or box.height() > float(size.group(2)) + 0.5:
    fault(f"{design} does not fit its abstract")

# hardened tile, merged, and the same as its own layout
tile = layout.cell(part)
if tile is None or tile.is_ghost_cell() or tile.is_empty():
    fault(f"{part} is not merged into {design}")
else:
    merged, repeats = shapes(layout, tile, f"{part}_")
    print(f"{part}: {placed[part]} placed, {sum(len(listed) for listed in merged.values())} distinct shapes "
          f"in {len({key[0] for key in merged})} cells, {repeats} repeated")
    own_path = os.environ.get("PART_GDS", "")
    if own_path:
        own = load(own_path)
        if own.cell(part) is None or shapes(own, own.cell(part))[0] != merged:
            fault(f"{part} in {design}.gds differs from {own_path}")
        else:
            print(f"{part}: every cell and layer as in {own_path}")
if placed[part] == 0:
    fault(f"no {part} placed in {design}")

# The SRAM has an abstract only, so the layout names it and the chip merges its cell.
sram = layout.cell(memory)
if sram is None or placed[memory] == 0:
    fault(f"no {memory} placed in {design}")
else:
    state = "empty reference, to be merged by the chip" if sram.is_ghost_cell() or sram.is_empty() else "with layout"
    print(f"{memory}: {placed[memory]} placed, {state}")

finish(f"{design} with {placed[part]} {part} merged and {placed[memory]} {memory} to merge")

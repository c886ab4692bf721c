# ============================================================================
# top_gds.py : top GDS with the slice cell left empty
# ============================================================================

# Run in KLayout's batch mode:
#   klayout -b -r scripts/top_gds.py -rd full_gds=FULL.gds -rd slice_gds=SLICE.gds -rd own_gds=OUT.gds

import sys

import pya

SLICE = "tfu_slice"
COPIES = 8


def fail(message):
    print(f"top_gds: {message}")
    sys.exit(1)


# Shapes of the cell itself and its placements counted by cell name
def contents(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    placements = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        placements[name] = placements.get(name, 0) + 1
    return shapes, placements


for name in ("full_gds", "slice_gds", "own_gds"):
    if name not in globals():
        fail(f"-rd {name}=PATH is not given")

full = pya.Layout()
full.read(full_gds)
tops = full.top_cells()
if len(tops) != 1:
    fail(f"{full_gds} has {len(tops)} top cells")
top = tops[0]

slice_cell = full.cell(SLICE)
if slice_cell is None:
    fail(f"{full_gds} has no cell {SLICE}")
placed = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
if placed != COPIES:
    fail(f"{top.name} places {placed} copies of {SLICE}, not {COPIES}")

# The merged slice must be the one handed off beside it.
alone = pya.Layout()
alone.read(slice_gds)
reference = alone.cell(SLICE)
if reference is None:
    fail(f"{slice_gds} has no cell {SLICE}")
merged_shapes, merged_cells = contents(full, slice_cell)
alone_shapes, alone_cells = contents(alone, reference)
if merged_shapes == 0 or merged_shapes != alone_shapes:
    fail(f"{SLICE} holds {merged_shapes} shapes in {full_gds} and {alone_shapes} in {slice_gds}")
changed = sorted(name for name in set(merged_cells) | set(alone_cells)
                 if merged_cells.get(name) != alone_cells.get(name))
if changed:
    fail(f"{SLICE} places other cells in {full_gds} than in {slice_gds}: {' '.join(changed[:6])}")

# Empty the slice, keeping its name and placements. Cells used only inside
# it go too, so the slice's own GDS must be merged back in.
slice_cell.prune_subcells()
slice_cell.clear_shapes()
full.write(own_gds)

print(f"top_gds: {top.name} with {COPIES} empty {SLICE} cells ({merged_shapes} shapes and "
      f"{sum(merged_cells.values())} cells of the slice left out), {len(list(full.each_cell()))} cells in {own_gds}")

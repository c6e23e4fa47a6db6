import hashlib
import os
import sys

import klayout.db as db

handoff = sys.argv[1]
record = open(os.path.join(handoff, "work", "readback", "gds.txt"), "w")


def load(level):
    path = os.path.join(handoff, level, level + ".gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        sys.exit(f"gds: {level}.gds has the top cells {tops}, not {level}")
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# Exact repeats of a shape are counted, not compared, since the flow's merge repeats the shapes of
# every library cell that both the top and the partition layout define.
def signature(layout, cell):
    cells = {}
    repeats = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        digest = hashlib.sha256()
        for layer in sorted(layout.layer_indexes(), key=lambda layer: str(layout.get_info(layer))):
            drawn = [str(shape) for shape in member.shapes(layer).each()]
            shapes = sorted(set(drawn))
            repeats += len(drawn) - len(shapes)
            if shapes:
                digest.update(f"{layout.get_info(layer)}:{len(shapes)}:".encode())
                digest.update("\n".join(shapes).encode())
        placements = sorted(f"{inst.cell.name} {inst.dcplx_trans} {inst.size()}" for inst in member.each_inst())
        digest.update("\n".join(placements).encode())
        cells[member.name] = digest.hexdigest()
    return cells, repeats


def empty_cells(layout):
    return sorted(cell.name for cell in layout.each_cell()
                  if cell.child_cells() == 0 and shape_count(layout, cell) == 0)


partition = load("rlc_window")
partition_cell = partition.cell("rlc_window")
partition_shapes = shape_count(partition, partition_cell)
if partition_shapes == 0:
    sys.exit("gds: the cell rlc_window in rlc_window.gds is empty")
empty = empty_cells(partition)
record.write(f"rlc_window/rlc_window.gds\topened in klayout, top cell rlc_window with {partition_shapes} shapes "
             f"and {partition.cells()} cells, empty cells: {' '.join(empty) or 'none'}\n")

top = load("lectoure_rlc")
merged = top.cell("rlc_window")
if merged is None or shape_count(top, merged) == 0:
    sys.exit("gds: lectoure_rlc.gds holds no layout of rlc_window")
copies = sum(1 for inst in top.cell("lectoure_rlc").each_inst() if inst.cell.name == "rlc_window")
if copies != 8:
    sys.exit(f"gds: lectoure_rlc.gds places {copies} copies of rlc_window, not 8")

# the partition inside the top must be the partition as handed over, cell by cell and shape by shape
own, own_repeats = signature(partition, partition_cell)
inside, inside_repeats = signature(top, merged)
if own != inside:
    sys.exit("gds: the rlc_window in lectoure_rlc.gds differs from rlc_window.gds")
empty = empty_cells(top)
record.write(f"lectoure_rlc/lectoure_rlc.gds\topened in klayout, top cell lectoure_rlc placing {copies} copies of "
             f"rlc_window, whose cell equals rlc_window.gds (every cell compared by its distinct shapes and its placements), "
             f"{inside_repeats} repeated shapes in its cells against {own_repeats} in rlc_window.gds, empty cells: {' '.join(empty) or 'none'}\n")
record.close()
print("gds: both layouts read back")

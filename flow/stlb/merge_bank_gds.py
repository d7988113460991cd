# ============================================================================
# merge_bank_gds.py
# Bank layout into the top's GDS
# ============================================================================

# Run as: klayout -zz -rd top_gds=... -rd bank_gds=... -rd out_gds=... -r merge_bank_gds.py
# The top is streamed with each bank as an empty cell. A plain read of the
# bank's GDS into the same layout adds every cell's shapes to the top's cell
# of the same name, so each standard cell and via came out drawn twice, and
# the deck read the doubled M4 of the vias as widths of twice the minimum
# (M4.W.3). The empty cell is therefore renamed, the bank is read with
# cells of known names skipped, and the bank instances are moved to the
# bank's own cell.

import pya

layout = pya.Layout()
layout.read(top_gds)
empty = layout.cell("stlb_bank")
if empty is None:
    raise RuntimeError("the top's GDS has no stlb_bank cell")
if not empty.is_empty():
    raise RuntimeError("the top's stlb_bank cell is not empty before the merge")
empty.name = "stlb_bank_abstract"

def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

known = {cell.name: shape_count(cell) for cell in layout.each_cell()}

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(bank_gds, options)
bank = layout.cell("stlb_bank")
if bank is None or bank.is_empty():
    raise RuntimeError("the bank's GDS left stlb_bank empty")

# Every cell that the top already had keeps its own shapes only.
for name, count in known.items():
    if shape_count(layout.cell(name)) != count:
        raise RuntimeError("cell %s took shapes from the bank's GDS" % name)

moved = 0
for parent in layout.each_cell():
    for instance in parent.each_inst():
        if instance.cell_index == empty.cell_index():
            instance.cell_index = bank.cell_index()
            moved += 1
if moved != 4:
    raise RuntimeError("%d bank instances found, not 4" % moved)
layout.delete_cell(empty.cell_index())
layout.write(out_gds)
print("merged %s into %s: %d bank instances" % (bank_gds, out_gds, moved))

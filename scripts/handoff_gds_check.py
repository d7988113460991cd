# ============================================================================
# handoff_gds_check.py
# Hand-off GDS read back through KLayout
# ============================================================================

# Run as: klayout -zz -rd gds=FILE -rd top=CELL -rd filled=CELL,... -r handoff_gds_check.py
# Prints one READBACK line for each verdict and exits with 1 on a miss.

import sys

import pya

failures = 0


def verdict(item, passed, text):
    global failures
    if not passed:
        failures += 1
    print("READBACK %-4s %-40s %s" % ("ok" if passed else "FAIL", item, text))


name = gds.split("/")[-1]
layout = pya.Layout()
layout.read(gds)

# ---------------------------------------------------------------- top cell
tops = [cell.name for cell in layout.top_cells()]
verdict(name + "/top", tops == [top], "top cells: %s" % ", ".join(tops))

box = layout.cell(top).dbbox() if layout.cell(top) else pya.DBox()
verdict(name + "/outline", box.width() > 0, "%.3f x %.3f um, %d cells" % (box.width(), box.height(), layout.cells()))

# ---------------------------------------------------------------- merged blocks
# A hardened block must hold its own layout. Cells with no layout of their
# own are listed, so that a black box is never taken for a merged block.
for wanted in [cell for cell in filled.split(",") if cell]:
    cell = layout.cell(wanted)
    shapes = 0
    if cell is not None:
        for index in layout.layer_indexes():
            shapes += cell.shapes(index).size()
    verdict(name + "/" + wanted, cell is not None and not cell.is_empty(),
            "%d shapes, %d instances" % (shapes, cell.child_instances() if cell else 0))

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("READBACK note %-40s %s" % (name + "/empty", "cells without layout: " + (", ".join(empty) if empty else "none")))

sys.exit(1 if failures else 0)

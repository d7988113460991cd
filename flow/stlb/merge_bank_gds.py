# ============================================================================
# merge_bank_gds.py
# Bank layout into the top's GDS
# ============================================================================

# Run as: klayout -zz -rd top_gds=... -rd bank_gds=... -rd out_gds=... -r merge_bank_gds.py
# The top is streamed with each bank as an empty cell. Reading the bank's
# GDS into the same layout fills that cell by name.

import pya

layout = pya.Layout()
layout.read(top_gds)
empty = layout.cell("stlb_bank")
if empty is None:
    raise RuntimeError("the top's GDS has no stlb_bank cell")
if not empty.is_empty():
    raise RuntimeError("the top's stlb_bank cell is not empty before the merge")

layout.read(bank_gds)
bank = layout.cell("stlb_bank")
if bank.is_empty():
    raise RuntimeError("the bank's GDS left stlb_bank empty")
layout.write(out_gds)
print("merged %s into %s" % (bank_gds, out_gds))

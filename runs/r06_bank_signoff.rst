.. ============================================================================
.. r06_bank_signoff.rst
.. First complete sign-off run of the bank
.. ============================================================================

=====================================
r06 First complete bank sign-off run
=====================================

The bank was taken to a routed database and GDS (``make bank-final``) and
run through every check (``signoff run signoff/stlb_bank.toml``, 8 minutes).
The verdict was SIGNOFF FAIL: 25 checks passed, and routing, ir and record
failed.

Timing closes at every corner on the extracted layout. The insertion delay
lies inside the specification's range.

.. list-table:: Bank timing after routing, extracted
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Insertion, registers min / mean / max (ps)
   * - SS
     - +15.7
     - +34.0
     - 169 / 191 / 246
   * - TT
     - +170.8
     - +19.2
     - n/a
   * - FF
     - +248.8
     - +5.3
     - 92 / 107 / 150

Global route had no overflow, antennas and KLayout DRC found nothing beyond
the rules that stock blocks break, and LVS, placement, grid and power
passed. Detailed routing left 12 markers, all M4 spacing: ``rd_out[0]`` of
each upper SRAM of a stack lies 48 nm from the lower SRAM's M4 obstruction,
where wide metal needs 72 nm. The floorplan abuts stacked SRAMs. A trial
with a 2.16 um gap between them routed with no marker, and is the next
floorplan change.

Static drop on VDD was 2.73% (19.1 mV) against the bank's 1.0% share, worst
at ``g_way[1].u_tag_ram``, and 0.91% on VSS. Each SRAM was analysed at
3.57 mW: its Liberty's clock-pin energy (2.42 mW) and leakage come on top
of the 1.0 mW of the limits. Both outer M7 straps over the bank are VSS, so
the west SRAM column's nearest VDD feed is about 15 um away. The record
check failed because runs/signoff.csv has no row for the bank yet.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing
     - 12 markers (M4 spacing)
     - abutted SRAM stacks
   * - ir
     - 2.73% on VDD
     - SRAM internal power counted in full; no VDD strap over the west column
   * - record
     - no row
     - runs/signoff.csv not yet written

.. image:: img/r06_bank_final.png
   :width: 60%

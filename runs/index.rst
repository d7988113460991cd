.. ============================================================================
.. index.rst
.. Table of the runs of both levels
.. ============================================================================

=====================
Hexastyle-STLB runs
=====================

Each run that decided something has a record beside this table. Timing is
setup and hold at the SS corner with the committed constraints, on the
placed database with ideal clocks unless the stage says otherwise. Area is
the standard-cell area without macros, taps and fill. Overflow and DRC are
given from global and detailed routing onwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,978 (bank), 768 (top)
     - 14,013 (bank), 5,243 (top)
   * - r02
     - stlb
     - RTL workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r03a
     - stlb_bank
     - placement
     - -15.5
     - -15.5
     - 19.6
     - n/a
     - n/a
     - 2,236
     - 14,531
   * - r03b
     - stlb_bank
     - placement
     - 0.0 (worst +117.9)
     - 0.0
     - 19.6
     - n/a
     - n/a
     - 2,237
     - 14,560
   * - r04
     - stlb
     - placement
     - 0.0 (worst +3.1)
     - 0.0
     - -7.8
     - n/a
     - n/a
     - 1,069
     - 6,467
   * - r05
     - stlb_bank
     - global route
     - 0.0 (worst +12.6)
     - 0.0
     - 10.1 (FF)
     - 0
     - n/a
     - 2,365
     - 15,851
   * - r06
     - stlb_bank
     - GDS, complete sign-off
     - 0.0 (SS worst +15.7)
     - 0.0
     - 5.3 (FF)
     - 0
     - 12 (router)
     - 2,375
     - 15,928
   * - r07
     - stlb_bank
     - GDS, complete sign-off, PASS
     - 0.0 (SS worst +44.5)
     - 0.0
     - 6.6 (FF)
     - 0
     - 0
     - 2,367
     - 15,856
   * - r08
     - stlb
     - GDS, complete sign-off
     - -27.3 (SS)
     - n/a
     - -1.7 (FF)
     - 0
     - 39 (router), 6 shorts
     - 1,282
     - 9,616
   * - r09
     - stlb
     - GDS, sign-off of layout and timing only
     - -4.7 (SS)
     - -7.0
     - +2.1 (FF)
     - 0
     - 1 (router), M4.W.3
     - 1,394
     - 9,970
   * - r10
     - both
     - GDS, release run (``make signoff``)
     - bank +44.5, top -9.8 (SS)
     - top -30.0
     - bank +6.6, top +9.6 (FF)
     - 0
     - 0 (router), top M4.W.3
     - bank 2,367, top 1,432
     - bank 15,856, top 10,465
   * - r11a
     - both
     - GDS, sign-off and flat timing
     - bank +44.5, top +59.1 (SS)
     - 0
     - bank +6.6, top +4.1 (FF)
     - 0
     - 1 (router), top M4.W.3
     - bank 2,367, top 1,263
     - bank 15,856, top 9,217
   * - r11
     - both
     - GDS, release run (``make signoff``)
     - bank +44.5, top +62.2 (SS)
     - 0
     - bank +6.6, top +5.4 (FF)
     - 0
     - 0 (router), top M4.W.3
     - bank 2,367, top 1,268
     - bank 15,856, top 9,285
   * - r12
     - both
     - GDS, ``make signoff`` from a clean checkout at 9618129
     - bank +44.5, top +62.2 (SS)
     - 0
     - bank +6.6, top +5.4 (FF)
     - 0
     - 0 (router), top M4.W.3
     - bank 2,367, top 1,268
     - bank 15,856, top 9,285
   * - r13
     - both
     - GDS, trials of ECO 1 on the placed and routed top; bank sign-off FAIL (port register skew)
     - bank +53.2, top +19.5 after ECO 1 (SS)
     - 0
     - bank +9.2, top +9.0 after ECO 1 (FF)
     - 0
     - 0 (router)
     - bank 2,465, top 1,438 after ECO 1
     - bank 16,931, top 11,175 after ECO 1
   * - r14
     - both
     - GDS, clean-checkout ``make signoff`` with ECO 1; bank PASS, tops FAIL (hold, markers, one M7 via)
     - bank +34.9, top +34.5, ECO'd top +33.2 (SS)
     - 0
     - bank +4.9, top -3.2, ECO'd top -3.1 (FF)
     - 0
     - bank 0, top 2 (router), ECO'd top 0; M4.W.3 3,893
     - bank 2,448, top 1,314
     - bank 16,706, top 9,575
   * - r15
     - both
     - GDS, clean-checkout ``make signoff``; bank PASS, tops FAIL (setup at scan_out[3], ECO'd top three V6 vias), flat timing PASS
     - bank +39.7, top -8.6, ECO'd top -9.3 (SS)
     - top -8.6
     - bank +1.3, top +8.9, ECO'd top +8.8 (FF)
     - 0
     - 0 (router); M4.W.3 4,592
     - bank 2,451, top 1,299
     - bank 16,706, top 9,278
   * - r16
     - both
     - GDS, ``make signoff`` from the top's ECO stage on r15's bank and route; bank PASS, tops FAIL (one slew pin; ECO'd top one VIA67 of its own net), flat timing PASS
     - bank +39.7, top +11.0 (SS)
     - 0
     - bank +1.3, top +6.8 (FF)
     - 0
     - 0 (router); M4.W.3 4,410
     - bank 2,451, top 1,304
     - bank 16,706, top 9,344
   * - r17
     - both
     - GDS, ``make signoff`` from an empty build folder at 27a0e95 (bank sign-off again at 300f5dd); both levels FAIL on one gate-level run of ``+test=fill_order`` (seed 2), top drc open on the tool row, flat timing PASS
     - bank +39.7, top +36.7 (SS)
     - 0
     - bank +1.3, top +8.3 (FF)
     - 0
     - 0 (router); M4.W.3 4,784
     - bank 2,451, top 1,326
     - bank 16,706, top 9,126
   * - r18
     - both
     - GDS, ``make signoff`` from an empty build folder at 8f14735, release 1.4 (r17's design with the fill_order case mended); bank PASS, top OPEN on the M4.W.3 tool row alone, flat timing PASS
     - bank +39.7, top +36.7 (SS)
     - 0
     - bank +1.3, top +8.3 (FF)
     - 0
     - 0 (router); M4.W.3 4,784
     - bank 2,451, top 1,326
     - bank 16,706, top 9,126

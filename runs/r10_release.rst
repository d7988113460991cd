.. ============================================================================
.. r10_release.rst
.. Release run of both levels from a clean checkout
.. ============================================================================

==============================
r10 Release run, release 1.0
==============================

Both levels were built from a clean clone with an empty build folder and
signed off with ``make signoff`` (``scripts/signoff.sh``), then the
hand-off views were built with ``make handoff HANDOFF_BANK_RUN=r10
HANDOFF_TOP_RUN=r10``. The verdicts are SIGNOFF PASS for ``stlb_bank`` and
SIGNOFF OPEN for ``stlb``, so release 1.0 is not signed off. The top's two
open items and the flat timing misses stand in ``signoff/pending``.

The clone was made at commit 4be26d9, where ``make bank-final
bank-power-sources`` built the bank (77 minutes). It was then moved to
a66b323, where the top was built (99 minutes), and to 0975194, where
``make signoff`` ran. The commits between change no input of the bank's
stages, and make's content stamps kept every stage of both levels
(``bank_build`` 2 s and ``top_build`` 6 s in that run), so each database
is the one that a build at 0975194 gives. While the sign-off runs went on,
the clone took 1bf7812, which changes only a run record, its table, two
pictures and the wording of a pending row, and the hand-off manifest names
that commit. Three bad inputs of ``make checks-selftest`` no longer fitted
this layout: ``top_chain_sync_last`` did not apply, because a buffer now
drives ``scan_out[9]`` (mended at b2caf80), and ``top_channel_wide`` and
``top_spine_narrow`` were caught with figures other than their headers
named, written for an older outline and the 36 um spine (mended at 8d42154
and 13f7c1d). ``make checks-selftest`` then passed at 13f7c1d in the same
clone, every bad input caught.

The following table gives the steps of the run.

===============  ======  =========  =============================================
Step             Exit    Time       Result
===============  ======  =========  =============================================
bank_build       0       2 s        stages kept (77 min at 4be26d9)
top_build        0       6 s        stages kept (99 min at a66b323)
bank_signoff     0       934 s      SIGNOFF PASS stlb_bank, 27 checks
top_signoff      0       1,391 s    SIGNOFF OPEN stlb, 26 checks, open drc, slack
checks           0       452 s      floorplan rules, four-state check, scan flushes, SLVT share, pin order
flat_timing      2       131 s      FLAT TIMING FAIL
nested_drc       0       14 s       NESTED DRC PASS
checks_selftest  2       37 s       stopped at ``top_chain_sync_last``; passes at 13f7c1d
handoff          0       241 s      31 views, read-back of 56 items passes
===============  ======  =========  =============================================

Figures
-------

The following table gives the main figures of both levels.

==============================  ======================  ======================
Figure                          stlb_bank               stlb
==============================  ======================  ======================
setup at SS, func               +44.5 ps                -9.8 ps (6 endpoints)
hold at FF, func and shift      +6.6 ps                 +9.6 ps
setup at SS, shift              +5,553 ps               +637 ps
clock latency, skew             195 ps, 46 ps           344 ps, 59 ps
static drop, worst rail         0.47% (limit 1.0%)      1.63% VDD, 1.06% VSS (limit 2.0%)
power                           60.65 mW                247.6 mW
placed cells, cell area         15,856, 2,367 um2       10,465, 1,432 um2
die area                        15,154 um2              75,548 um2
router markers                  0                       0
DRC rules broken                0                       1 (M4.W.3, tool row)
mutants, all and control        29 of 30, 19 of 20      29 of 30, 17 of 20
coverage, lines and branches    100%, 100%              100%, 100%
==============================  ======================  ======================

The bench gave 1,575 lookups per 1,000 cycles, full sweeps of 250 cycles
and a lookup latency of 6 cycles at both levels. SLVT cells are 8.8% of the
73,889 cells as placed (``make slvt-check``).

Top
---

The top's setup miss lies on the invalidation request paths, whose pins
arrive 610 ps into the cycle by the locked port budget, through the kind
decode into the sweep registers:

.. code-block:: text

   fail setup/func/SS: -0.009813 ns (at least 0), tlbi_req_kind[0] to sweep_valid[0]$_SDFFE_PN0P_/D;
        6 of 4059 endpoints miss, by 0.03001 ns in all

The routed database read -5.3 ps there before the ECO, as in r09. The
ECO's setup repair reached +4.2 ps on its own estimate, and after its 302
slew buffers, 176 hold buffers and the routing of the 1,159 nets they
touched, the extracted database read -9.8 ps. The walker paths of r08 no
longer appear.

The DRC item is M4.W.3, 4,592 markers, all over the banks' SRAMs
(``make nested-drc-check``: 5,820 marker edges in 156 windows, every one
over one of the 64 SRAM outlines). The bank's own DRC passes.

Flat timing
-----------

Flat timing with both levels' sign-off folders gave FLAT TIMING FAIL in the
SS sessions and passed at FF:

.. code-block:: text

   FAIL: SS func  setup                    worst slack -26.5 ps at sweep_valid[0]$_SDFFE_PN0P_/D
   FAIL: SS func  u_bank_ne input max      702.6 ps at req_tag[15] from itlb_head_bank[1]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_nw input max      667.8 ps at req_tag[22] from dtlb_head_bank[0]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_se input max      699.8 ps at req_vmid[10] from dtlb_head_bank[3]$_DFF_P_/QN, limit 620 ps
   FAIL: SS func  u_bank_sw input max      626.6 ps at req_set[0] from dtlb_head_bank[2]$_DFF_P_/QN, limit 620 ps
   ok:   SS func  u_bank_nw skew           33.6 ps (bank 377.7, top 344.1), limit 70 ps
   ok:   SS func  u_bank_nw insertion      mean 162.0 ps over 2621 sinks (from 145.3 to 193.4 ps), limits 150 to 300 ps
   ok:   FF func  hold                     worst slack 8.7 ps at u_bank_se/u_valid.g_row[74].bits[6]$_DFF_P_/SI
   ok:   FF func  u_bank_nw input min      0.1 ps at rst_n from bank_rst_n$_DFF_P_/QN, limit 0 ps

The bank outputs leave within 228 to 235 ps (limit 250 ps) and reach the
top's registers within 469 to 548 ps outside the banks (limit 700 ps). The
insertion, judged by its mean, and the sink spread pass in all four
contexts. Flat setup at ``sweep_valid[0]`` is 16.7 ps worse than the top's
own, because the mean arrival that the port budgets count from takes in the
banks' registers, and the north banks sit 34 ps after the top's registers
at SS.

Not checked
-----------

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` in the project's own checkout compares them. The
antenna check is not applicable on ASAP7. The DRC deck ran on 156 of the
top's 780 windows, as sign-off samples them.

.. image:: img/r10_top_final.png
   :width: 70%

.. image:: img/r10_bank_final.png
   :width: 45%

.. ============================================================================
.. r12_release.rst
.. Clean-checkout release run at one commit
.. ============================================================================

==========================================
r12 Clean-checkout run, release 1.2
==========================================

Run r11 reused stages across commits and ran the top's sign-off a second
time after a change of the pending list. Run r12 repeats the whole flow in
one go: a fresh clone at commit 9618129, an empty build folder, and
``make signoff`` (``scripts/signoff.sh``) with no stage kept and no commit
taken during the run. ``make handoff HANDOFF_BANK_RUN=r12
HANDOFF_TOP_RUN=r12`` and ``make pin-tables`` then ran in the same clone,
and the manifest names 9618129 with a clean tree.

The bank gives SIGNOFF PASS and the top SIGNOFF OPEN, with the M4.W.3
tool row as its one open item, so release 1.2 is not signed off. Every
figure equals that of r11 to the last digit given, and the routed pictures
and pin tables are identical byte for byte, so the flow repeats exactly at
its fixed thread counts.

The following table gives the steps of the run.

===============  ======  =========  =============================================
Step             Exit    Time       Result
===============  ======  =========  =============================================
bank_build       0       1,908 s    synthesis to GDS and feed points
bank_signoff     0       597 s      SIGNOFF PASS stlb_bank, 27 checks
top_build        0       4,029 s    bank views, top synthesis to GDS, feed points
checks           0       241 s      floorplan rules, four-state check, scan flushes, SLVT share, pin order
top_signoff      0       720 s      SIGNOFF OPEN stlb, 27 checks, open drc
flat_timing      0       64 s       FLAT TIMING PASS
nested_drc       0       8 s        NESTED DRC PASS
checks_selftest  0       221 s      every bad input caught
===============  ======  =========  =============================================

The clone lies outside the project's working folder, so sign-off found no
locked limits to compare and gave ``lock`` as not applicable in both runs.
``signoff lock`` run on commit 9618129 in the working folder, whose
``signoff/`` holds the same files, gave LOCK PASS.

Figures
-------

The following table gives the main figures of both levels.

==============================  ======================  ======================
Figure                          stlb_bank               stlb
==============================  ======================  ======================
setup at SS, func               +44.5 ps                +62.2 ps
hold at FF, func and shift      +6.6 ps                 +5.4 ps
flat setup at SS, hold at FF    n/a                     +56.5 ps, +7.8 ps
static drop, VDD and VSS        0.47%, 0.46%            1.63%, 1.06%
power at TT                     60.7 mW                 247.5 mW
cells, cell area                15,856, 2,367 um2       9,285, 1,268 um2
router markers, DRC rules       0, 0                    0, 1 (M4.W.3, tool row)
mutants, all and control        29 of 30, 20 of 20      29 of 30, 17 of 20
==============================  ======================  ======================

Flat timing met every bank budget in all four contexts at SS in ``func``:

.. code-block:: text

   ok:   SS func  u_bank_ne input max      584.7 ps at req_tag[12] from u_arbiter.fill_wait[1]$_SDFFE_PP0N_/QN, limit 620 ps
   ok:   SS func  u_bank_sw output max     235.7 ps at large_held, limit 250 ps
   ok:   SS func  u_bank_se outside        594.9 ps from rsp_hit to itlb_rsp_ppn[1]$_SDFF_PN0_/D, limit 700 ps
   ok:   SS func  u_bank_nw insertion      mean 162.0 ps over 2621 sinks (from 145.2 to 193.4 ps), limits 150 to 300 ps
   FLAT TIMING PASS

The hand-off read-back timed both netlists with their SPEF and gave the
sign-off setup of both levels at SS (+62.2 and +44.5 ps), and hold at FF of
+6.4 ps at the top and +7.6 ps in the bank, 31 views in all.

Surviving mutants
-----------------

The mutant draw is that of r11. The top's survivors 31, 94 and 106 and the
bank's 14 change the bank's fill drop bit. Since commit edf22fb,
``formal/bank_fill_drop.sby`` proves them equivalent on the whole top by
k-induction (``formal/README.rst``, section 5). The top's survivor 95 is
proved equivalent by ``formal/ring_result_error.sby``. The proof landed
after the run and changes no input of the flow or of sign-off.

Open items
----------

The top's DRC breaks M4.W.3 at 5,465 places, as in r11. Every marker shape
is 96 nm tall, the height of the SRAMs' M4 supply pins in the kit's LEF,
and ``make nested-drc-check`` finds all 6,904 marker edges of the 156
window reports over one of the 64 SRAM outlines. The top's DRC draws the
bank's via landings on those pins without the SRAM black box that the
bank's own DRC sets around them, and the bank's DRC passes. The rule was
also run again alone on the r11 database with signoff 1.6d, and on the r12
database with a trial configuration, not committed, that names the kit's
LEF under the top's ``fakeram7_128x64`` entry. Both gave the same 5,465
markers. With the merge fix of r09 these are three different attempts, and
the item stays a ``tool:`` row in ``signoff/pending``.

Not checked
-----------

The antenna check is not applicable on ASAP7. The DRC deck ran on 156 of
the top's 780 windows, as sign-off samples them. The SRAM paths rest on a
typical-only view with a 10% derate, so their slack is an estimate.

.. image:: img/r12_top_final.png
   :width: 70%

.. image:: img/r12_bank_final.png
   :width: 50%

.. ============================================================================
.. r18_release.rst
.. Release run at one commit with the mended fill_order case
.. ============================================================================

=====================================================================
r18 Release 1.4 run: release 1.3's design at one commit, bench mended
=====================================================================

``make signoff`` ran in a git worktree beside the project at commit
8f14735, from an empty build folder, with ``lock`` inside the sign-off
runs. No stage was kept and no commit was taken during the run. The RTL,
constraints and flow are those of run r17. The commits since r17 change
documents and the testbench: ``+test=fill_order`` now clears the TLB
before its back-to-back fill case.

That case fills six keys into one random set and expects all six to hit.
It did not clear the set first. With Verilator's random initial values at
seed 2, bank 3 set 94 still held four entries from the earlier cases, so
the fifth fill took the pseudo-LRU victim way 1 and the sixth took way 4,
which held the first of the six. The bank chose each victim from its tree
(specification, section 4.2). The bench failed at cycle 24,289, and this
failed gatesim at both levels in r17. The case now starts with an
invalidate-all. Before this run, sign-off's gatesim alone, run on r17's
netlists at 8f14735, passed 24 of 24 runs at each level.

Every database of r18 equals r17's: the synthesized and final netlists of
both levels are the same files, the layout pictures are identical, and every
sign-off figure below is r17's to the last digit given.

The following table gives the steps of ``make signoff``.

=================  ======  =========  ===================================================
Step               Exit    Time       Result
=================  ======  =========  ===================================================
bank_build         0       5,126 s    bank to GDS, ECO stage and final stage
bank_signoff       0       1,557 s    SIGNOFF PASS stlb_bank, 28 checks
top_build          0       9,047 s    top to GDS, two ECO rounds and final stage
checks             0       747 s      floorplan rules with spares, X check, scan flushes, SLVT, pin order
top_signoff        0       2,088 s    SIGNOFF OPEN stlb, 28 checks, open drc (tool row)
flat_timing        0       180 s      FLAT TIMING PASS in all four sessions
nested_drc         0       28 s       NESTED DRC PASS, 6,020 markers over the SRAM outlines
checks_selftest    0       738 s      every bad input caught
drc_draws          0       4,650 s    bank and top draws, seeds 21 to 24
=================  ======  =========  ===================================================

During the bank's build the machine also ran the CI of 8f14735 and
sign-off's gatesim on r17's netlists, and during the top's build the
proofs of ``formal/bank_sweep_gate.sby``, and during the DRC draws the CI
of 3bc36d5, so the stage times are longer than on an idle machine. Both sign-off runs compared the locked limits
(``lock`` PASS), and the top's levels check read the bank's PASS. The
top's DRC gave M4.W.3 alone, with 4,784 markers as in r17.

Figures
-------

==============================  ==================  ==================
Figure                          stlb_bank           stlb
==============================  ==================  ==================
verdict                         PASS                OPEN (drc tool row)
setup at SS                     +39.7 ps            +36.7 ps
hold at FF                      +1.3 ps             +8.3 ps
slew and capacitance            pass                pass
router markers                  0                   0
DRC, judged                     0                   M4.W.3 4,784 (tool row)
static drop                     0.48%               1.64%
power at TT                     61.0 mW             249.5 mW
placed cells, cell area         16,706, 2,451 um2   9,126, 1,326 um2
mutants, all and control        29/30, 19/20        29/30, 17/20
==============================  ==================  ==================

The top's ECO stage gave setup +10.3 ps at SS and hold -3.9 ps at FF with
one slew miss after its first round, and +10.7 ps, +8.5 ps and no miss
after its second, as in r17.

Flat timing passed at SS and FF in both modes. At SS in ``func`` the
worst setup slack was +17.1 ps, the banks' sink spread -21.5 to +44.2 ps
(limit 70 ps), bank inputs up to 604.2 ps at ``u_bank_sw`` (limit 620 ps)
and outputs up to 234.7 ps (limit 250 ps). Hold at FF was +7.6 ps in both
modes.

The DRC draws covered 75 of the bank's 169 windows with no judged marker,
and 417 of the top's 780 windows with M4.W.3 alone (4,288 to 6,015 markers
a draw), as in r17. Every step of ``make signoff`` exited 0, and the whole
run took 5 h 49 min.

Report excerpts
---------------

From ``build/signoff_all`` of the run::

  bank_signoff: SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  top_signoff: SIGNOFF OPEN stlb (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  drc          3 of 4 items passed, 2019 s
          fail rule/M4.W.3: 4784 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
  PASS  gatesim      24 of 24 items passed, 1061 s
  PASS  levels       1 of 1 items passed, 0 s
  ok   M4.W.3: 6020 markers in 156 windows, 6020 over the 64 SRAM outlines
  ok:   SS func  setup                    worst slack 17.1 ps at u_fill_port.u_entry_gate.u_icg/ENA
  ok:   SS func  u_bank_sw input max      604.2 ps at req_tag[20] from itlb_head_bank[2]$_DFF_P_/QN, limit 620 ps
  FLAT TIMING PASS
  signoff: 0 steps failed

Surviving mutants
-----------------

The bank's run leaves mutants 14 (the fill drop bit) and 92 (the sweep
criterion's clock gate held open). The top's run leaves mutants 31, 94
and 108 (the fill drop bit in one bank each) and 96 (the ring registers'
``result_error`` load). ``formal/bank_fill_drop.sby`` shows the drop-bit
mutants equivalent, ``formal/ring_result_error.sby`` mutant 96, and
``formal/bank_sweep_gate.sby``, added after this run, mutant 92
(``formal/README.rst``, sections 3.2, 5 and 8).

Hand-off
--------

``make handoff HANDOFF_BANK_RUN=r18 HANDOFF_TOP_RUN=r18`` and ``make
pin-tables`` ran in the same worktree after the sign-off runs. The
manifest names 8f14735 with a clean tree and lists 32 views, and the
read-back passed all 56 items: setup +36.7 ps at SS and hold +7.2 ps at FF
for the top, +39.7 ps and +2.2 ps for the bank. ``spares.csv`` lists 476
bank and 272 top spares, none taken. The pin tables equal r17's but for
their header line.

The ``signoff/pending`` row of M4.W.3 was reworded after the run with its
r17 and r18 counts; its key, which the verdict reads, is unchanged.

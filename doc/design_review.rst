==============================
Hexastyle-STLB design review
==============================

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Rows R and S hold
those findings. Rows M hold the
counterexamples of the Murphi cycle model (specification, section 14), and
row C1 holds a later change of the architecture with the case that forced
it. Every finding that its failing case showed is listed in the following
table with its severity, its fix and the testbench run or script that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An ASID invalidation is nearly over when a matching fill from a walk
       that read the old page table is accepted, and it is written after
       ``tlbi_done`` because the match was checked only at the write.
     - serious
     - A fill is compared with the open invalidation in every cycle until its
       write, and a match sets a drop bit that it keeps. A fill that matches
       at the port is dropped there. Completion waits for the fills accepted
       before the invalidation opened.
     - ``+test=tlbi_race``, ``make model``
   * - R2
     - An address invalidation reads set S in slot s and clears way w at
       s+2, while a lookup that read the valid row at s+1 hits way w and
       responds after ``tlbi_done``.
     - serious
     - A lookup copies the open invalidation with its request at the bank
       pins and filters its hit at C4 against that copy. Completion waits
       until every lookup that read a set before the last clear has
       responded.
     - ``+test=tlbi_race``, ``make model``
   * - R3
     - Splinters B+0 (bank 0, set 0) and B+5 (bank 1, set 1) of one 2 MB
       page are held, and an address invalidation of B reads only bank 0,
       set 0, so B+5 still hits.
     - serious
     - An entry matches on its page, its VPN masked by its splintered size,
       in the sweep and in the filter, and a range matches every overlapping
       page. An address reads one set only while the bank's ``large_held``
       is clear, and sweeps otherwise.
     - ``+test=tlbi_kinds``
   * - R4
     - A sweep at one set every 1.75 cycles with fills that never yield
       leaves lookups 1.714 - 0.25 = 1.46 slots a cycle, and fills to one
       bank every two cycles leave its sweep no slot.
     - serious
     - The sweep runs at one set every 1.85 cycles (1.9 since row C1) and
       outranks lookups and probes when it lags. A held fill back-pressures
       the walker and a matching fill takes no slot. The specification derives the slot
       budget and states a miss ratio of at most 5% and a fill rate of at
       most 0.08 a cycle.
     - ``+test=workload``, ``+test=sweep_fills``
   * - R5
     - ``rst_n`` falls with every valid high, and the registered readies are
       still high in the first cycle of reset, so every port accepts a
       transfer that its logic then loses, and the invalidation never
       completes.
     - serious
     - The core reset is staged, so that the ready flops take the first
       synchronized copy, the logic behind the ports the next, and the banks
       the last. A ready rises only after the last copy is released.
     - ``+test=core_reset``
   * - R6
     - An upset makes a lookup of (V, ASID 4) match two ways, and the one-hot
       select merges PPNs A and B into A|B, whose parity passes about half
       the time.
     - serious
     - Tag parity is checked in each way beside its compare. More than one
       matching way, or a matching way with a tag parity error, returns a
       miss with error and clears those ways. Data parity is checked in
       each way as well, and only a matching way's result counts, which
       gives the outcome of a check after the select.
     - ``+test=parity``
   * - R7
     - The bank's IR analysis feeds its M6 straps along their length while
       the top feeds them only at sparse M7 crossings, so the drop along M6
       is counted at neither level, and mirroring moves the crossings.
     - moderate
     - The M7 strap pitch and positions over a bank are fixed and symmetric
       about the bank's centre line, and the bank's analysis is fed only at
       those crossings.
     - IR runs of ``signoff`` for ``stlb_bank`` and ``stlb``
   * - R8
     - With 6 ways the design has 3,072 entries and 48 macros, but the
       floorplan and the 4:1 then 2:1 select existed only for 8 ways.
     - moderate
     - The entry and macro counts follow ``WAYS``, the columns hold three or
       four macros, the select is written for 6 to 8 ways, and elaboration
       stops outside that range. The choice is made once from the first
       synthesis.
     - ``+test=basic`` (``CONFIG`` and entry count)
   * - R9
     - The C2 and C3 budgets use the macro's 50 ps setup and 218 ps
       clock-to-output from a typical-only view, yet timing is judged at SS
       and FF.
     - moderate
     - Macro paths carry a 10% derate at every corner, and their slack is
       marked as an estimate in the budgets and reports.
     - ``scripts/flat_timing.tcl``
   * - S1
     - An address or invalidate-all request completes within a few cycles
       while a fill from a walk that read the old page table waits at the
       port with valid high and ready low, and that fill is written after
       ``tlbi_done``.
     - serious
     - Fills are compared from the cycle they are offered. The walker
       discards a walk in progress when an invalidation is accepted unless
       its fill is already offered. Completion waits until an offered
       matching fill has been dropped.
     - ``+test=tlbi_race``, ``make model``
   * - S2
     - Invalidate-all clears in cycle 11 and completes, while a lookup that
       read its set in cycle 10 is in C4 in cycle 12 and presents its hit at
       the port in cycle 14.
     - serious
     - Completion waits until every lookup that read a set before the last
       clear has presented its response at the port, counting any register
       added on the C5 flight.
     - ``+test=tlbi_race``, ``make model``
   * - S3
     - The hardened bank had no port budgets and no clock latency target, so
       each level could meet its own constraints while the paths across the
       boundary fail.
     - serious
     - The specification gives one bank port budget table and the bank's
       insertion delay range, derived from the worst placement and used in
       the constraints of both levels.
     - ``scripts/flat_timing.tcl``
   * - S4
     - The top's IR-drop analysis loaded each bank with its SRAM current
       only, without the current of the bank's cells and clock tree.
     - moderate
     - The top's analysis loads each bank with its full power from the
       bank's own run (SRAMs, cells and clock tree).
     - IR run of ``signoff`` for ``stlb``
   * - S5
     - A steady stream of fills that do not match the open invalidation
       keeps completion waiting for fills in flight, so ``tlbi_done`` can be
       held off without end.
     - serious
     - Completion waits only for fills accepted before the invalidation
       opened and for matching fills that have not yet been dropped.
     - ``+test=sweep_fills``, ``make model``
   * - M1
     - A matching fill is offered in the last open cycle, while the buffer
       is full. Completion sees the offer only one cycle later, so
       ``tlbi_done`` comes, the fill is accepted with nothing open and it is
       written after ``tlbi_done``.
     - serious
     - The done condition uses the walker pins combinationally in the cycle
       that loads the ``tlbi_done`` register, and a matching offered fill is
       accepted and discarded when the buffer can take it. The RTL does
       this in ``stlb_fill_port`` and ``stlb_tlbi_engine``.
     - ``make model``, ``+test=tlbi_race``
   * - M2
     - The engine reads ``large_held`` in the acceptance cycle while a 2 MB
       splinter of the page is written at that edge, so an address
       invalidation reads one set and leaves the splinter valid after
       ``tlbi_done``.
     - serious
     - An address invalidation that reads one set in a bank turns into a
       sweep of all sets of that bank when the bank's ``large_held`` rises
       while the invalidation is open, and completion waits for it.
     - ``make model`` and ``+test=tlbi_race``, whose fill is written at the
       acceptance edge in each bank, with leads of 3 and 5 cycles as well
   * - C1
     - The workload run at the planned pace of one set every 1.85 cycles
       completed 1.497 lookups a cycle, below the 1.5 target, because a
       lagging sweep took its slots from lookups.
     - serious
     - The sweep pace is one set every 1.9 cycles, kept as 20 credits a
       cycle against 38 a set. A full sweep then takes 128 x 1.9 + 7 = about
       251 cycles, within the 256-cycle bound, and the workload completes
       1.533 lookups a cycle with sweeps of 250 cycles (run r02).
     - ``+test=workload``

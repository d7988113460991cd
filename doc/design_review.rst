==============================
Hexastyle-STLB design review
==============================

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through the plan later. Rows R and S hold
those findings. Rows M hold the counterexamples of the Murphi cycle model
(specification, section 14). Rows C1 to C6 hold later changes of the
architecture with the case that forced each, and rows C2.1 to C2.7, C3.1 to
C3.5, C4.1 to C4.6, C5.1 to C5.7 and C6.1 to C6.7 the findings of design
reviews of changes C2 to C6, in which a is the acceptance cycle and d the
``tlbi_done`` cycle. The review of changes C4 to C6 was worked from the
requirements and the changed specification alone, and its rows C4.4 to C4.6,
C5.3 to C5.7 and C6.4 to C6.7 are cases worked without a fault, kept with the
test that covers each. Rows G hold the findings of a review of the power grid
of specification section 12, as changed after run r08. Rows E hold the
findings of a review of the fill disable (``CONTROL[1]``, specification
section 4.7), first made as ECO 1, worked from the requirements and the
changed specification alone, in which w is the ring write's access cycle.
Rows E10 to E18 are cases that the review worked without a fault, kept with
the test that covers each. Every finding that its failing case showed is
listed in the following table with its severity, its fix and the testbench
run or script that covers it.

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
     - Fills are compared with the open invalidation at the fill port. The
       walker discards a walk in progress when an invalidation is accepted
       unless its fill is already offered. Completion waits until a matching
       fill offered in the acceptance cycle has been dropped (row C2.1).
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
     - Completion waits only for fills in the buffer in the acceptance cycle
       and for a matching fill offered in that cycle until it is dropped.
     - ``+test=sweep_fills``, ``make model``
   * - M1
     - A matching fill is offered in the last open cycle, while the buffer
       is full. Completion sees the offer only one cycle later, so
       ``tlbi_done`` comes, the fill is accepted with nothing open and it is
       written after ``tlbi_done``.
     - serious
     - Up to row C2 the done condition used the walker pins combinationally
       in the cycle that loads the ``tlbi_done`` register. Since C2 a fill is
       checked from the offer register in the cycle after its acceptance and
       dropped there while the invalidation is open or was open in the cycle
       before, and completion waits until a matching fill offered in the
       acceptance cycle has been dropped (rows C2.1 and C2.3). A fill first
       offered in the last open cycle and accepted after it comes from a walk
       that started after acceptance and is written. The RTL does this in
       ``stlb_fill_port`` and ``stlb_tlbi_engine``.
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
   * - C2
     - In sign-off run r08 at SS the paths from the walker pins through the
       combinational compare of the offered fill into ``tlbi_done``,
       ``walk_fill_ready`` and the fill buffer missed setup by up to 27 ps
       (555 ps input delay and about 330 ps of compare).
     - serious
     - The fill port registers each offer and compares the previous cycle's
       offer with the open invalidation. A fill accepted in t is checked in
       t+1, dropped there on a match and otherwise offered to the arbiter
       from t+2. No walker pin reaches the compare.
     - timing runs of ``signoff`` for ``stlb``, ``+test=tlbi_race``
   * - C2.1
     - An ASID sweep ends near a+251 while a matching fill from a walk
       started after a waits behind a non-matching fill whose probe lookups
       pass over four times. Completion waited for every matching offer, so
       ``tlbi_done`` came in a+258 against the bound of 256.
     - moderate
     - A flag set in a+1 from the offer hit of the offer of cycle a, unless
       that fill is dropped in a+1, and cleared when the port drops a fill.
       Completion waits only while the flag is set, so later offers never
       delay it, and the hold-off by a walker offering matching fills in
       every cycle is gone. A fill offered in a and not accepted then
       waits behind a fill held in a, whose write completion condition 3
       already waits for, so the flag never decides the cycle of
       ``tlbi_done``. The RTL with the flag removed passes the bench, and
       the cycle model with it removed finds no error. It is kept as a
       guard that does not rest on that argument.
     - ``+test=tlbi_race`` (a stale fill behind a passed-over probe, and
       fills first offered after a that must not delay completion),
       ``+test=workload`` for the 256-cycle bound with a matching fill
       offered in d-2 behind a passed-over probe, ``make model``
   * - C2.2
     - The cycle model still describes the fill port that compared at the
       walker pins. On the changed design its property fails, because a
       matching fill first offered in d-1 with the buffer full is accepted
       in d+1 and written, and nothing checks the check cycle, the offer
       register or the completion flag.
     - moderate
     - The models are brought to the changed fill port, with the walker
       rule as a constraint of the environment, and check that no fill from
       a walk that read the table before a is written at or after d and that
       no matching fill accepted in a to d is written.
     - ``make model``
   * - C2.3
     - A matching fill accepted in d has its check cycle in d+1, when
       ``tlbi_open`` is low, and is written although the invalidation was
       open when it was accepted.
     - minor
     - The offer hit counts while ``tlbi_open`` is high or was high in the
       cycle before (one flop). The criterion registers still hold the closed
       request in d+1, so every matching fill accepted in a to d is dropped.
       The completion flag is set only in a+1 and is never set by the wider
       window.
     - ``+test=tlbi_race``
   * - C2.4
     - The documents stated at most one fill every three cycles and two
       cycles in the buffer, but matching fills accepted in t, t+2 and t+4
       are each dropped after one cycle.
     - minor
     - The text states at most one fill every two cycles, one every three
       while fills are written, and one cycle in the buffer for a dropped
       fill. The RTL is unchanged.
     - text of interface section 3.3
   * - C2.5
     - A non-matching size-0 fill accepted in a, during an address request
       that reads one set, had its probe passed over four times, and
       completion waited for its write, so ``tlbi_done`` came in a+10 instead
       of a+8, against the guarantee that such a fill does not delay it.
     - minor
     - Completion no longer waits for a fill accepted in a, because its
       check cycle a+1 finds the invalidation open. It still waits for a
       fill in its check cycle in a and for the other fills in the buffer
       then. Guarantee 4 names fills accepted in or after a.
     - ``+test=tlbi_race``
   * - C2.6
     - A matching fill first offered in a+5 of an invalidate-all is dropped
       in a+6 and held ``tlbi_done`` to a+8, although the stated a+7 was
       conditioned only on fills offered from the cycle before
       ``tlbi_done``.
     - minor
     - With the flag of C2.1 only the fill offered in a can delay
       completion. The exact cycles (a+7, and a+8 for an address request
       reading one set) are stated for no fill in progress at acceptance and
       none offered in a.
     - ``+test=tlbi_race``
   * - C2.7
     - A non-matching size-1 fill written at the edge that ends d-1 of an
       address request raised ``large_held`` in d, so the engine started a
       sweep that ran on after ``tlbi_done``, and the guarantee that a
       splinter written while the request is open makes its bank sweep was
       false.
     - minor
     - The engine ignores a ``large_held`` rise in d, because that splinter
       was probed in d-4 while the request was open and cannot match. The
       text states that a splinter written at or before the edge that ends
       d-2 makes its bank sweep and that ``tlbi_done`` waits for it.
     - text of interface section 3.4 and specification section 5.3
   * - C3
     - In sign-off run r10 at SS the paths from the invalidation request
       pins (610 ps input delay) through the kind decode into the sweep
       registers of the four banks missed setup by 9.8 ps, after the route
       stage's repair, the ECO's setup repair and fences of the registers
       beside the pins had each failed to close them.
     - serious
     - The sweep starts in a+1 from the criterion registers and the
       ``large_held`` flags of a+1, so the first read is due in a+2. An
       address request that reads one set completes in a+9 and a full sweep
       by a+252. No request pin reaches the sweep registers.
     - timing runs of ``signoff`` for ``stlb``, ``+test=tlbi_kinds``,
       ``+test=tlbi_race``, ``+test=workload``
   * - C3.1
     - Section 8 gave 243 + 8 cycles as about 252 and kept the margin of
       2.3% of the old start. With the first read in a+2, the 128th read is
       due in a+244, a write slot can move it to a+245, and ``tlbi_done``
       comes by a+252.
     - moderate
     - Section 8 derives a+252 from those parts and states the margin as
       4 cycles (1.6%).
     - ``+test=workload``
   * - C3.2
     - The cycle model still started the sweep in a. With the start in
       a+1, a probe in a+1 no longer uses the passed-over slot, a lookup
       takes a+2, and a lookup at the pins in a+8 holds ``tlbi_done`` to
       a+14, past the model's bound.
     - moderate
     - The model starts the sweep in a+1. Its bound moves to a+14, which a
       run with a+13 shows to be tight, and its trace and figures in
       section 14 are taken from the new runs.
     - ``make model``, ``make model-faults``
   * - C3.3
     - The watch of ``large_held`` was tested with a splinter written at
       the acceptance edge, which the start read in a+1 now catches, so a
       design without the watch passed. The first splinter that only the
       watch catches is written at the edge that ends a+1.
     - moderate
     - Section 5.3 gives writes at the edges that end a+1 to d-2 as the
       reason for the watch. The testbench writes splinters at the edges
       that end d-3 and d-2, which only the watch catches, and at the
       acceptance edge, which the start read must catch. The cycle model's
       FIX_M2 reads the flags in a instead of a+1 and fails on a splinter
       written at the acceptance edge.
     - ``+test=tlbi_race``, ``make model-faults``
   * - C3.4
     - A splinter probed in a-3 is written at the acceptance edge with no
       fill in progress at acceptance, and every flag is clear in a. The
       interface's 9 cycles named no cycle for the flags, but the bank
       sweeps all sets and ``tlbi_done`` comes about 250 cycles later.
     - moderate
     - Interface section 3.4 names cycle a+1 for the flags and the edge
       that ends d-2 for later writes.
     - text of interface section 3.4, ``+test=tlbi_kinds``
   * - C3.5
     - Section 15 recorded one RTL change after the freeze.
     - minor
     - Section 15 records C3 with the run that showed the miss.
     - text of specification section 15
   * - C4
     - With ``WAYS`` set to 6 or 7 at the top, the banks kept their own
       default of eight ways, so the design held 4,096 entries while
       ``CONFIG[3:0]`` read 6 or 7.
     - moderate
     - The top passes its ``WAYS`` to its four banks (specification section
       1), so the banks, the pseudo-LRU tree of section 4.2 and
       ``CONFIG[3:0]`` use one value.
     - ``scripts/bench_ways.sh``
   * - C4.1
     - Section 1 did not say where ``WAYS`` is set. A top built at 6 ways
       over a bank partition hardened at 8 simulates six ways in its RTL
       and reads 0x46 in ``CONFIG``, while its layout holds eight ways in
       each bank.
     - moderate
     - Section 1 now says that the top's ``WAYS`` sets the ways of its four
       banks and that the bank partition must be hardened with the same
       value.
     - ``scripts/bench_ways.sh`` (RTL only)
   * - C4.2
     - The reset column of ``CONFIG`` gave 0x48, while its content gave 0x46
       and 0x47 at 6 and 7 ways.
     - minor
     - The reset value reads 0x40 + ``WAYS``.
     - ``+test=basic``, ``scripts/bench_ways.sh``
   * - C4.3
     - Section 15 listed the RTL changes after the freeze without C4.
     - minor
     - Section 15 names it.
     - text of specification section 15
   * - C4.4
     - ``WAYS`` = 7: node 6 reads 0 and points at way 6, so way 7 is never
       the victim. The root points away from the half of the way accessed
       last, and neither half is empty.
     - none
     - None needed.
     - ``scripts/bench_ways.sh``
   * - C4.5
     - ``WAYS`` = 6: nodes 2 and 6 read 0, so the upper half offers ways 4
       and 5 only, and ways 6 and 7 are never the victim. Ways 4 and 5 are
       victims about twice as often as ways 0 to 3, which no requirement
       limits.
     - none
     - None needed.
     - ``scripts/bench_ways.sh``
   * - C4.6
     - A lookup in slot t+1 hits way X of the set whose probe in t writes
       way V, and its row update lands after the write. For every row and
       every X and V at 6, 7 and 8 ways, the next victim is neither X nor V
       nor an absent way, as interface section 3.3 states.
     - none
     - None needed.
     - ``+test=fill_order``, ``scripts/bench_ways.sh``
   * - C5
     - An address request swept one bank, and non-matching splinter fills
       went to the three other banks at a+100, a+300 and a+500. The watch of
       ``large_held`` up to d-1 started a sweep of each bank in turn, and
       ``tlbi_done`` came 719 cycles after acceptance against the bound of
       256.
     - serious
     - The engine reads the flags in a+1 and watches them in a+2 and a+3
       only. A flag that rises there comes from a splinter probed in a-2 or
       a-1, which no compare saw. A fill probed in a or later is compared in
       the bank and dropped if it matches, so later rises are ignored. An
       upgraded request completes by a+255 (specification section 8). Rows
       C2.7, C3.3 and C3.4 describe the earlier watch.
     - ``+test=tlbi_race``, ``+test=workload``
   * - C5.1
     - A 2 MB splinter in bank 1 is removed by an ASID invalidation, and an
       address request in bank 0 follows with no fill in progress. Interface
       section 3.4 gave ``tlbi_done`` in a+9 because no bank holds a
       splinter, but bank 1's ``large_held`` (``STATUS[2]``) is still set,
       so bank 1 sweeps and ``tlbi_done`` comes near a+252.
     - moderate
     - Interface section 3.4 states the cases by the flag, and it and the
       bank port table say that the flag stays set, also after its
       splinters are evicted or removed, until an invalidate-all or a core
       reset.
     - ``+test=tlbi_kinds``, with an address request after an ASID request
       has removed every splinter
   * - C5.2
     - The watch in a+2 and a+3 relies on ``large_held`` rising at the edge
       that ends t+3 of a probe in t, but the bank slot rules gave no edge.
       A bank that raised it one cycle later would meet them and let a
       matching splinter probed in a-1 escape the watch.
     - minor
     - Interface section 3.6, item 6 gives the edge.
     - ``+test=tlbi_race`` (splinters written at the edges that end a+1 and
       a+2)
   * - C5.3
     - A splinter probed in a-3 is written at the acceptance edge and seen
       in a+1, and one probed in a-2 or a-1 is written at the edge that ends
       a+1 or a+2 and seen in a+2 or a+3. Its bank sweeps all sets, matching
       or not, and a matching one is cleared before ``tlbi_done``. One probed
       in a or a+1 is compared with the open criterion in a+1 or a+2 and
       dropped if it matches. Otherwise its flag rises in a+4 or a+5 and is
       ignored, and its entry cannot match.
     - none
     - None needed.
     - ``+test=tlbi_race``
   * - C5.4
     - Invalidate-all accepted in a and a splinter probed in a-1: the write
       and the clear meet on the edge that ends a+2, and the clear wins for
       the valid bit and for ``large_held``. A lookup in slot a gets the
       forwarded entry and responds in a+5, before ``tlbi_done`` in a+7. A
       later address request reads one set.
     - none
     - None needed.
     - ``+test=tlbi_race``
   * - C5.5
     - A lookup of a matching splinter at the bank pins from a+1 on, before
       its bank's sweep has cleared it, copies the open criterion, and the
       hit way's size selects the page match, so it misses. A lookup at the
       pins in a or earlier may hit, and responds before ``tlbi_done``.
     - none
     - None needed.
     - ``+test=tlbi_race``, ``+test=tlbi_kinds``
   * - C5.6
     - The bound was recomputed over every placement of fill write slots (at
       least 3 cycles apart) with the sweep reading only when behind pace.
       The 128th read comes by a+245 for a full sweep and by a+248 for the
       address's bank upgraded in a+3, with its first read due in a+5, so
       ``tlbi_done`` comes by a+252 and a+255.
     - none
     - None needed. The margin on an upgraded request is one cycle, as
       section 8 states.
     - ``+test=workload`` (full sweep), ``+test=tlbi_race`` (upgraded
       request)
   * - C5.7
     - Two address requests back to back, the second accepted in a' = d+1.
       A fill probed in d-1 or d is compared with the first request only,
       and if it is written, at the edge that ends a'+1 or a'+2, the second
       request's watch sees its flag. A flag raised after the first
       request's watch is read by the second in a'+1.
     - none
     - None needed.
     - ``+test=tlbi_race``
   * - C6
     - A core reset of about one ``clk`` cycle during a ring write. The node
       saw ``core_ready`` low and answered error 1, while the ring registers,
       out of reset again, took the request and performed the write.
     - serious
     - After a core reset the ring registers stay unarmed, with
       ``core_ready`` low, until the synchronized request has been low for
       15 ``clk`` cycles, longer than the 11.2 cycles in which a request
       raised on the node's stale view can arrive (specification section
       9.3). The interval of row E4 now has a bound at the ports.
     - ``+test=core_reset``, ``formal/ring_abort_agrees.sby``
   * - C6.1
     - A reset of one ``clk`` cycle comes while the node waits for the
       acknowledge with its request high, before the access cycle. The
       released registers stay unarmed while the request is high. The node
       sees ``core_ready`` low up to 2 ``ring_clk`` cycles later and drops
       the request, which reaches the registers up to 4 ``clk`` cycles
       after that, so the 15 quiet cycles end about 31 ns after the rise,
       not by the 19th ``clk`` edge (21.1 ns). Whether an access 6
       ``ring_clk`` cycles after the rise, just after the error response,
       is handled normally then rests on abort timing that no document
       gives.
     - moderate
     - Section 9.3 starts the quiet cycles at the drop of a request held
       through the reset, and interface section 5.1, item 7 counts the 6
       ``ring_clk`` cycles from the later of the rise and the last byte of
       the response to an access in progress while ``rst_n`` was low.
     - ``+test=core_reset``, with an access 6 ``ring_clk`` cycles after
       such an error response
   * - C6.2
     - A reset of one ``clk`` cycle while the response of a write to
       ``SCRATCH`` is on ``ring_out``. The write was performed before the
       reset, which clears it, so the response is normal and ``SCRATCH``
       reads 0x00. The access overlaps both the start and the end of the
       reset, and case 19 allowed a normal response at the end only with
       the write in effect. An access that starts after the rise overlapped
       nothing that the case named.
     - minor
     - Case 19 gives its second outcome to an access that starts after the
       fall and ends after the rise, or starts after the rise but before the
       bound of section 5.1, item 7, and item 4 refers to the case.
     - ``+test=core_reset``
   * - C6.3
     - A reset of one ``clk`` cycle reaches the ring registers just after
       they perform a write and raise the acknowledge, and clears the
       acknowledge before the node sees it. The node answers the error, so
       an access was performed whose response carries the error, against
       section 9.3, though the reset restores the register.
     - minor
     - Section 9.3 now says that no access is performed after the reset
       whose response carries the error.
     - ``formal/ring_abort_agrees.sby``
   * - C6.4
     - A reset of one ``clk`` cycle before the first byte, with that byte
       less than 6 ``ring_clk`` cycles after the rise, between bytes or in
       START: the node samples ``core_ready`` low and answers the error
       without a request, or raises a request on its stale view that
       reaches the unarmed registers, is never served, and is then
       answered with the error. No register changes.
     - none
     - None needed.
     - ``formal/ring_abort_agrees.sby``, ``+test=core_reset``
   * - C6.5
     - A reset of one ``clk`` cycle in RELEASE or during the response: the
       access was performed before the reset, its normal response is sent
       and the reset restores the register. The request is low, so the
       registers are armed about 21 ns after the rise.
     - none
     - None needed.
     - ``+test=core_reset``
   * - C6.6
     - No access in progress: the registers are armed by the 19th ``clk``
       edge after the rise, or the 20th if the reset synchronizer resolves
       late (22.2 ns). A first byte taken at the 6th ``ring_clk`` edge after
       the rise has ``core_ready`` sampled at the 7th, at least 24 ns after
       the rise, and is handled normally. At the 5th edge the sample can
       come 20 ns after the rise, and either outcome of case 19 follows.
     - none
     - None needed.
     - ``+test=core_reset``
   * - C6.7
     - Ring reset alone: the node's request falls, the registers stay armed
       and end the handshake, and a write in progress may or may not take
       effect. With a core reset as well, the request is low from the ring
       reset on, so the quiet cycles run from the core's release, and an
       access after the bounds of interface sections 5.1 and 5.2 is handled
       normally.
     - none
     - None needed.
     - ``+test=ring_reset``, ``+test=core_reset``
   * - G1
     - The top's analysis draws each bank's current at one point at its
       centre, so the bank's M6 straps near that point carry the whole
       bank current. That step (0.78% on VDD) counts a drop that the bank's
       own analysis already counts with its real loads, and the top's own
       steps come to about 0.72%.
     - moderate
     - None in the design. The sign-off analysis, which judges the top,
       draws the load that way, so the grid is sized to meet it with that
       step included. Section 12.3 states the step and its cause.
     - ``make top-ir-steps``, IR run of ``signoff`` for ``stlb``
   * - G2
     - The bumps are the block's own assumption of the core's grid. With
       one lattice position the rails differ by a third, and a coarser
       bump pitch (150 um) would break the top's 2.0% share.
     - moderate
     - The plan fixes 50 um for each rail. Section 12.2 now states the
       lattice exactly (30 bumps of each rail on this outline) and that
       the core's grid must provide bumps at that pitch and size, and the
       integration notes repeat it as a requirement on the core.
     - ``flow/stlb/feeds.tcl``, IR run of ``signoff`` for ``stlb``
   * - G3
     - The bank is loaded at 60.7 mW, with its SRAMs at their Liberty power
       plus 1.0 mW each, where the requirement reads 1.0 mW for each SRAM
       (19.8 mW a bank).
     - minor
     - None. Sign-off adds the 1.0 mW of its limits to the Liberty power,
       which errs on the safe side, and the grid meets the larger load.
     - IR runs of ``signoff`` for both levels
   * - G4
     - Each M7 strap over a bank costs about 22% of the M7 tracks there,
       counting the wide-metal spacing, not the 19% first stated.
     - minor
     - Section 12.1 corrected. About 1,500 M7 tracks stay free over a bank
       against the spine's busiest cut of 880 wires.
     - ``signoff`` routing check of ``stlb``
   * - G5
     - The straps are symmetric about a bank's centre line only if both
       columns lie on the M7 grid, and the east column at 173.28 um would
       not.
     - minor
     - The floorplan puts the east column on the M7 grid (173.312 um), and
       section 12.1 now says so.
     - floorplan rules of ``make checks``
   * - G6
     - A strap that meets an M6 segment's end over less than 0.1 um gets no
       via, and the bank's analysis must not feed that crossing either.
     - moderate
     - The bank's feed points are written only where a strap's centre line
       lies on a segment of its net, so a crossing of less than half a strap
       width, which includes every removed via, is not fed.
     - ``flow/stlb_bank/power_sources.tcl``, IR run of ``signoff`` for
       ``stlb_bank``
   * - G7
     - The step table of section 12.3 mixes two worst points and gives the
       M6 row's resistance as a bare sheet figure.
     - minor
     - The table now says that each run's figures are at its own worst
       point, and gives the M6 row as a sheet figure of the bank's straps.
     - text of specification section 12.3
   * - E1
     - A fill that matches no invalidation, accepted while the bit is set,
       is dropped, but interface 3.4 item 4 and case 11 still said that
       such a fill is written, as did specification 5.6 for a matching
       fill accepted after ``tlbi_done``.
     - serious
     - Interface 3.4 now says that in its rules and in section 6 a fill
       that the bit drops counts as dropped, never as written.
       Specification 4.5 and 5.6 name the bit.
     - ``+test=fill_disable``
   * - E2
     - A ring write that sets the bit and overlaps the end of a core reset
       returns its normal response, while case 19 and section 5.1 said
       that the registers then hold their reset values.
     - serious
     - Case 19 now separates an access that overlaps the start of the
       reset from one that overlaps its end, which either returns the
       error and changes nothing or returns its normal response and takes
       effect. Section 5.1 item 4 refers to it.
     - ``+test=fill_disable`` (write after the core reset)
   * - E3
     - The access cycle w was said not to be visible at the ports, and the
       text pointed to an internal strobe that no port table names.
     - moderate
     - Interface 3.3 and case 25 now give a port rule: among the fills
       accepted between the edge that samples the request's last byte and
       the edge that launches the response's first byte the outcome
       switches once.
     - ``+test=fill_disable``
   * - E4
     - The first ring access after a core reset has no stated outcome when
       its first byte arrives just after the readies rise.
     - moderate
     - None. The node's view of the core's ready crosses two
       synchronizers, so the interval in which such an access may return
       the error is not fixed by the ports. Case 19 allows the error, and
       a master sends the access again.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - E5
     - A ring reset during a write that clears the bit can leave the bit
       clear, while the text said that a ring reset leaves the bit set.
     - minor
     - Specification 4.7 and interface 3.3 now say that a ring reset does
       not change the bit except that a write in progress may or may not
       take effect, which a read tells.
     - ``+test=fill_disable`` (ring reset with the bit set)
   * - E6
     - Specification 4.7 cited a section on ECO 1 that did not exist.
     - minor
     - Section 16.3 describes ECO 1.
     - text of the specification
   * - E7
     - A fill accepted in w-1 that matches an open invalidation is dropped
       in w, so the first fill dropped after a write that sets the bit is
       not always the one accepted in w.
     - minor
     - Specification 4.7 now speaks of the first fill dropped by the bit,
       and of the first fill that the bit lets through.
     - ``+test=fill_disable``
   * - E8
     - While the bit is set and the walker offers fills, a fill is always
       in progress, so no lookup latency could be checked, though a
       dropped fill never reaches a bank.
     - minor
     - Interface 3.2 and 3.4 now count a dropped fill as in progress only
       up to its check cycle.
     - ``+test=fill_disable``
   * - E9
     - The collision table had no case for a write to ``CONTROL`` against
       fills in flight.
     - minor
     - Case 25 added.
     - ``+test=fill_disable``
   * - E10
     - Set in w, fill accepted in w: dropped in w+1, ready in w+2, no
       slot, no state change.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E11
     - Set in w, fill accepted in w-1, or waiting, offered, probing or
       writing in w: written.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E12
     - Cleared in w, fill accepted in w-1: dropped in w. Fill accepted in
       w: written.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E13
     - Bit set, walker streaming: one fill accepted every two cycles.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E14
     - Bit set, invalidation open with a matching fill offered in a and
       not accepted: the flag of completion condition 4 is set and cleared
       by that fill's drop, and ``tlbi_done`` comes as without the bit.
     - none
     - None needed.
     - ``+test=fill_disable``, ``+test=tlbi_race``
   * - E15
     - Core reset with the bit set: ``CONTROL`` reads 0x00 after it, and a
       fill in the first ready cycle is written.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E16
     - Ring reset alone with the bit set: the bit stays 1 and fills are
       still dropped.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E17
     - Write of 0x03, 0xFF and 0xFC: replies 0x03, 0x03 and 0x00.
     - none
     - None needed.
     - ``+test=fill_disable``
   * - E18
     - A dropped fill never reaches a bank, so forwarding and the sweep's
       way skip are unaffected.
     - none
     - None needed.
     - ``+test=fill_disable``

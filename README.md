# Hexastyle-STLB

Hexastyle-STLB is the shared second-level TLB of one application core: 4,096
translations of 4 KB pages, tagged with ASID, VMID and translation regime, in
four set-interleaved banks of 128 sets by eight ways. It is implemented in
ASAP7 at 900 MHz (1.111 ns) as a top level `stlb` and a hardened bank
partition `stlb_bank` placed four times, with 64 `fakeram7_128x64` macros.
Two lookup ports, a walker fill port, an invalidation engine that sweeps
while lookups continue, a register ring and the L2 fill bus pass-through sit
in the top level's spine.

![Routed top on the four banks' abstracts, run r18](runs/img/r18_top_final.png)

Release 1.4 is run r18 (record in `runs/r18_release.rst`): `make signoff`
in a git worktree beside the project at commit 8f14735, from an empty build
folder, with `lock` inside the sign-off runs. Its RTL, constraints and flow
are those of release 1.3 (run r17), and every database and sign-off figure
of r18 equals r17's. Against release 1.3 it mends the testbench, whose
back-to-back fill case in `+test=fill_order` expected six fills into one
set to stay without clearing the set first; that case failed gate-level
simulation at both levels in r17. Release 1.3 had added spare clusters to
both levels (specification, section 16), removed the bank's unused
response valid output, put the `CONTROL[1]` fill disable (specification,
section 4.7) into the top's RTL, and mended three faults of the top:
`WAYS` reaches the banks, an address invalidation watches `large_held` in
a+2 and a+3 only, and the ring registers stay unarmed for 15 quiet cycles
after a core reset. The fill disable was first made as ECO 1, a
metal-only change of the routed top; its files stay in `eco/eco1` outside
the build and run at commit cb2dbea. Run r18 gave:

* `stlb_bank`: SIGNOFF PASS. Setup +39.7 ps at SS, hold +1.3 ps at FF.
* `stlb`: SIGNOFF OPEN. Setup +36.7 ps at SS, hold +8.3 ps at FF, no slew
  or capacitance miss, no router marker, LVS, drop and gatesim pass, and
  the levels check reads the bank's PASS. The one open item is DRC rule
  M4.W.3, a `tool:` row (4,784 markers, all over SRAMs, the same count as
  in r17, `make nested-drc-check` standing in).
* Flat timing passes at SS and FF in both modes, and every own check
  passes.

The bank is signed off. The top is **not signed off**: its one open item
is the M4.W.3 tool row, a fault of sign-off's DRC at a top whose SRAMs sit
inside a hardened bank (`signoff/pending`). The table below gives run
r18's figures.

## Targets and results

The following table gives the specification's targets against what run
r18 measured, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, 5% OCV, 35 ps uncertainty, extracted | setup +39.7 ps (SS), hold +1.3 ps (FF) | r18 |
| Clock, top | same | setup +36.7 ps (SS), hold +8.3 ps (FF); flat: setup +17.1 ps (SS), flat timing PASS | r18 |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | r18, `+test=workload` |
| Lookups completed, both ports, random stream | at least 1,500 per 1,000 cycles | 1,566 | r18, `+test=workload` |
| Full sweep under that load | at most 256 cycles | 251 | r18, `+test=workload` |
| Bank starting utilization | 53% | 52.9% | r07 |
| Outline, bank and top | at most 15,160 and 75,560 um2 | 15,154 and 75,548 um2 | r18 |
| Channel between the banks of a side | at most 12 um | 10.18 um | r12 |
| Bank input budget | 620 ps after the mean arrival at SS | up to 604.2 ps | r18, flat timing |
| Bank output budget | 250 ps to the pin | up to 234.7 ps | r18, flat timing |
| Bank sink spread in place | within 70 ps of the mean | -21.5 to +44.2 ps | r18, flat timing |
| Static IR drop, bank | at most 1.0% | 0.48% | r18 |
| Static IR drop, top | at most 2.0% | 1.64% | r18 |
| Mutants, both levels | 26 of 30, 14 of 20 in control | top 29 and 17, bank 29 and 19 | r18 |
| Size | about 92,000 cells, 64 macros | 4 x 16,706 + 9,126 = 75,950 cells placed, 64 macros | r18 |

The SRAM paths rest on a typical-only timing view with a 10% derate, so
their slack is an estimate. One coverage exclusion, a branch of the ring
node that the register ring's clocks never reach, rests on the proof
`formal/ring_stale_ack.sby`.

## Tools

The project needs the `signoff` command (the sign-off of every level; only
SIGNOFF PASS is signed off), OpenROAD with OpenSTA (`sta`), Yosys with
read_slang, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog,
KLayout, GNU patch, the Debian packages `xvfb` and `xauth` (the layout
pictures are drawn under `xvfb-run`), and, for `make model` only, the
Debian package `rumur`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`. `make signoff` asks for each tool that it
calls before its first stage and stops, naming the missing ones, if any is
absent.

The project's own scripts cover what the command does not judge: flat
timing across both levels (`scripts/flat_timing.tcl`), a scan flush through
every chain of the routed netlists, a four-state simulation of the top, the
SLVT share, the floorplan rules of both levels and the banks' pin order.
Where the command cannot serve the design, at the top's DRC over SRAMs
nested in a bank, `scripts/check_nested_drc.py` stands in
(`make nested-drc-check`), and the item stays open in `signoff/pending`.
Each own check is shown to fail on the bad inputs of `tests/cases` by
`make checks-selftest`. Model checks of
the register ring in `formal/` back its one coverage exclusion, and
`make proofs-selftest` shows them failing with free clocks. A proof that
the ring node never answers with the error an access that the core served
after a core reset (`formal/ring_abort_agrees.sby`) fails on ring
registers that re-arm at once after the reset. A proof of the
bank's fill drop bit on the whole top (`formal/bank_fill_drop.sby`) shows
the surviving mutants that change the bit equivalent to the design, and
fails with `scan_en` free. A proof on the bank (`formal/bank_sweep_gate.sby`)
shows the bank's surviving mutant that holds the sweep criterion's clock
gate open equivalent, and fails when its shadow criterion is loaded from
the pins.

Sign-off's bank bench is the top's testbench around one bank, and it
cannot take the top's override of the bank's `WAYS`: its design check
counts the override as the bench changing the design, and its gate-level
runs cannot build it against the bank's netlist. The bank's bench therefore
reads `designs/stlb_bank_bench_top.sv`, a copy of the top without the
override written by `scripts/bank_bench_top.py`, which CI checks against
the top. The banks are hardened at the default of eight ways, so the copy
and the top elaborate alike.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants at both levels, the bench again at six and seven ways (`scripts/bench_ways.sh`), the ring and drop-bit proofs and their bad inputs, the bank flow through placement with early sign-off and the floorplan rules, the top's synthesis with early sign-off |
| `make bank-final` | the bank from synthesis to GDS (`build/stlb_bank`), with the slew ECO on the routed database (`make bank-eco`) |
| `make bank-views` | the routed bank's abstract LEF and Liberty at SS, TT and FF, each in a session of its own, with the bank's mean clock insertion beside each |
| `make top-final` | the top from synthesis to GDS on the bank's views (`build/stlb`), with slew and hold repair on the routed database (`make top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours; outside CI) |
| `make proofs`, `make proofs-selftest` | the model checks of the register ring at the functional clocks and of the bank's fill drop bit (`formal/`), and their failure on bad inputs |
| `make checks`, `make checks-selftest` | the own checks on the routed levels, and their bad inputs |
| `make flat-timing`, `make nested-drc-check` | flat timing of both levels, and the DRC markers over the banks' SRAMs, from the sign-off run folders |
| `make top-ir-steps` | the static drop that each layer and via step of the top's grid takes (specification, section 12) |
| `make model` | the Murphi models of lookup, fill and invalidation order (outside CI) |
| `make handoff HANDOFF_BANK_RUN=r18 HANDOFF_TOP_RUN=r18` | the hand-off views of both levels from their final databases (`build/handoff`), with a manifest, the spare cell list and a read-back of every view; release 1.4's views come from run r18 |
| `make pin-tables`, `make pin-order-check` | the pin tables in `doc/pins` from the final databases, and the placed banks' spine order against them |

The test command is `make ci`. The hand-off views of release 1.4 are
rebuilt from a clean checkout by `make signoff` followed by
`make handoff HANDOFF_BANK_RUN=r18 HANDOFF_TOP_RUN=r18`. In run r18, on a
machine that also ran the CI and other checks, the bank took 85 minutes to
GDS, the top 151 minutes with the bank's views, the two sign-off runs 26
and 35 minutes and the whole `make signoff` 5 h 49 min.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the bank (`rtl/bank`), the wrappers (`rtl/lib`) and the SRAM simulation model (`rtl/macro`) |
| `model/` | the transaction-level reference model and the Murphi models |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the flow of each level |
| `scripts/` | scan insertion and stitching, the own checks, CI, `make signoff`, the hand-off views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes with the pin tables, design review |
| `runs/` | the table of runs, their records and `signoff.csv` |
| `formal/` | SymbiYosys proofs of the register ring and of the surviving mutants' equivalence |
| `designs/` | the bank's design description, and the copy of the top that its bench reads (`scripts/bank_bench_top.py`) |
| `eco/eco1/` | ECO 1, the fill disable as a metal-only change of the routed top, kept outside the build; it runs at commit cb2dbea |
| `tests/cases/` | bad inputs that the own checks and proofs must reject |

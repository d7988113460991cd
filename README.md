# Hexastyle-STLB

Hexastyle-STLB is the shared second-level TLB of one application core: 4,096
translations of 4 KB pages, tagged with ASID, VMID and translation regime, in
four set-interleaved banks of 128 sets by eight ways. It is implemented in
ASAP7 at 900 MHz (1.111 ns) as a top level `stlb` and a hardened bank
partition `stlb_bank` placed four times, with 64 `fakeram7_128x64` macros.
Two lookup ports, a walker fill port, an invalidation engine that sweeps
while lookups continue, a register ring and the L2 fill bus pass-through sit
in the top level's spine.

![Routed top after ECO 1 on the four banks' abstracts, run r16](runs/img/r16_top_final.png)

Release 1.2 (run r12, commit 9618129) is the state of record. Work towards
release 1.3 adds spare clusters to both levels (specification, section 16),
removes the bank's unused response valid output and makes ECO 1, the
``CONTROL[1]`` fill disable (specification, section 4.7), as a metal-only
change of the routed top (`eco/eco1`, `signoff/stlb_eco1.toml`). ECO 1
takes 21 spares of the routed top and adds, removes, resizes and moves no
cell. Run r16 (record in `runs/r16_release.rst`) ran `make signoff` in a
git worktree beside the project at commit 8e39c7b, with `lock` inside the
sign-off runs. It reused the bank and the top up to routing from run r15
(commit 80cc3c8, clean worktree, empty build folder), whose inputs the
make stamps found unchanged, and rebuilt the top from its ECO stage on. It
gave:

* `stlb_bank`: SIGNOFF PASS, 28 checks, setup +39.7 ps at SS and hold
  +1.3 ps at FF.
* `stlb` (base): SIGNOFF FAIL on one slew limit: a buffer of the ECO
  stage's last slew repair drives a 341.9 ps edge at SS against 320 ps.
  Setup (+11.0 ps at SS), hold (+6.8 ps at FF), routing (0 markers), LVS,
  drop and the other checks pass. DRC rule M4.W.3 is open as a `tool:`
  row (4,410 markers, all over SRAMs, `make nested-drc-check` standing
  in).
* `stlb_eco1`: setup +8.4 ps and hold +7.6 ps; SIGNOFF FAIL on the same slew pin and on the frozen layers
  V6 and M7, where ECO 1's own net `eco1_fill_disable_n` took a VIA67. The
  wires of every net that it did not touch are held and came out unchanged
  on M7 to M9.
* Flat timing passes at SS and FF in both modes on both tops.

The design is **not signed off**, and release 1.3 is not reached. Each miss
stands in `signoff/pending` with its figure and next step. The table below
gives release 1.2's figures, and `runs/r16_release.rst` those of run r16.

## Targets and results

The following table gives the specification's targets against what run
r12 measured, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, 5% OCV, 35 ps uncertainty, extracted | setup +44.5 ps (SS), hold +6.6 ps (FF) | r12 |
| Clock, top | same | setup +62.2 ps (SS), hold +5.4 ps (FF); flat: setup +56.5 ps (SS), hold +7.8 ps (FF) | r12 |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | r12, `+test=workload` |
| Lookups completed, both ports, random stream | at least 1,500 per 1,000 cycles | 1,566 | r12, `+test=workload` |
| Full sweep under that load | at most 256 cycles | 251 | r12, `+test=workload` |
| Bank starting utilization | 53% | 52.9% | r07 |
| Outline, bank and top | at most 15,160 and 75,560 um2 | 15,154 and 75,548 um2 | r12 |
| Channel between the banks of a side | at most 12 um | 10.18 um | r12 |
| SLVT share of cells | at most 35% | 9.1% of 72,709 placed cells | r12, `make slvt-check` |
| Bank clock insertion delay | mean 150 to 300 ps at SS, 80 to 200 ps at FF | 195 ps at SS alone; in place 162 ps at SS, 95 ps at FF | r12, flat timing |
| Bank input budget | 620 ps after the mean arrival at SS | 551 to 585 ps | r12, flat timing |
| Bank output budgets | 250 ps to the pin, 700 ps outside | 229 to 236 ps, 395 to 595 ps | r12, flat timing |
| Static IR drop, bank | at most 1.0% | 0.47% | r12 |
| Static IR drop, top | at most 2.0% | 1.63% (VDD), 1.06% (VSS) | r12 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% at both levels | r12 |
| Mutants, both levels | 26 of 30, 14 of 20 in control | top 29 and 17, bank 29 and 20, every survivor proved equivalent (`formal/`) | r12 |
| Size | about 92,000 cells, 64 macros | 4 x 15,856 + 9,285 = 72,709 cells placed, 64 macros | r12 |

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
`make proofs-selftest` shows them failing with free clocks. A proof of the
bank's fill drop bit on the whole top (`formal/bank_fill_drop.sby`) shows
the surviving mutants that change the bit equivalent to the design, and
fails with `scan_en` free.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants at both levels, the ring and drop-bit proofs and their bad inputs, the bank flow through placement with early sign-off and the floorplan rules, the top's synthesis with early sign-off |
| `make bank-final` | the bank from synthesis to GDS (`build/stlb_bank`), with the slew ECO on the routed database (`make bank-eco`) |
| `make bank-views` | the routed bank's abstract LEF and Liberty at SS, TT and FF, each in a session of its own, with the bank's mean clock insertion beside each |
| `make top-final` | the top from synthesis to GDS on the bank's views (`build/stlb`), with slew and hold repair on the routed database (`make top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours; outside CI) |
| `make proofs`, `make proofs-selftest` | the model checks of the register ring at the functional clocks and of the bank's fill drop bit (`formal/`), and their failure on bad inputs |
| `make checks`, `make checks-selftest` | the own checks on the routed levels, and their bad inputs |
| `make flat-timing`, `make nested-drc-check` | flat timing of both levels, and the DRC markers over the banks' SRAMs, from the sign-off run folders |
| `make top-ir-steps` | the static drop that each layer and via step of the top's grid takes (specification, section 12) |
| `make model` | the Murphi models of lookup, fill and invalidation order (outside CI) |
| `make handoff HANDOFF_BANK_RUN=r12 HANDOFF_TOP_RUN=r12` | the hand-off views of both levels from their final databases (`build/handoff`), with a manifest and a read-back of every view; release 1.2's views come from run r12 |
| `make pin-tables`, `make pin-order-check` | the pin tables in `doc/pins` from the final databases, and the placed banks' spine order against them |

The test command is `make ci`. The hand-off views of release 1.2 are
rebuilt from a clean checkout by `make signoff` followed by
`make handoff HANDOFF_BANK_RUN=r12 HANDOFF_TOP_RUN=r12`. In run r12 the
bank took 32 minutes to GDS, the top 67 minutes with the bank's views, the
two sign-off runs 10 and 12 minutes, the whole `make signoff` 1 hour 56
minutes, and the hand-off 4 minutes (`doc/integration.rst`,
section 12).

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
| `tests/cases/` | bad inputs that the own checks and proofs must reject |

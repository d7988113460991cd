# Hexastyle-STLB

Hexastyle-STLB is the shared second-level TLB of one application core: 4,096
translations of 4 KB pages, tagged with ASID, VMID and translation regime, in
four set-interleaved banks of 128 sets by eight ways. It is implemented in
ASAP7 at 900 MHz (1.111 ns) as a top level `stlb` and a hardened bank
partition `stlb_bank` placed four times, with 64 `fakeram7_128x64` macros.
Two lookup ports, a walker fill port, an invalidation engine that sweeps
while lookups continue, a register ring and the L2 fill bus pass-through sit
in the top level's spine.

![Routed top on the four banks' abstracts, run r08](runs/img/r08_top_final.png)

The design is **not signed off**. The bank `stlb_bank` gives SIGNOFF PASS on
its routed database and GDS (run r07). The top `stlb` is routed to GDS on
the bank's views and gives SIGNOFF FAIL with 22 checks passing (run r08):
routing and DRC at the die-edge pins, setup by 27 ps and hold by 2 ps,
slew, and static drop. Flat timing across both levels fails as well. Each
open item stands in `signoff/pending` with its figure. The RTL is frozen at
commit be37908 (specification, section 15).

## Targets and results

The following table gives the specification's targets against what was
measured. Each figure names the run that made it; runs are described in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, bank | 1.111 ns at SS, 5% OCV, 35 ps uncertainty, extracted | setup +44.5 ps (SS), hold +6.6 ps (FF) | r07 |
| Clock, top | same | setup -27.3 ps (SS), hold -1.7 ps (FF); flat: setup -42.4 ps, hold -1.7 ps | r08 |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | `+test=workload` |
| Lookups completed, both ports, random stream | at least 1,500 per 1,000 cycles | 1,571 | `+test=workload` |
| Full sweep under that load | at most 256 cycles | 250 | `+test=workload` |
| Bank starting utilization | 53% | 52.9% | r07 |
| Channel between the banks of a side | at most 12 um | 10.18 um | r08 |
| SLVT share of cells | at most 35% | 9.2% of 73,040 routed cells (bank 9.2%, top 9.3%) | r07, r08, `scripts/slvt_share.tcl` |
| Bank clock insertion delay | 150 to 300 ps at SS, 80 to 200 ps at FF | 195 ps mean at SS, 109 ps at FF alone; in place 145 to 194 ps at SS, 85 to 114 ps at FF | r07, r08 |
| Static IR drop, bank | at most 1.0% | 0.52% (VSS), 0.48% (VDD) | r07 |
| Static IR drop, top | at most 2.0% | 4.86% (VDD), 3.73% (VSS) | r08 |
| Coverage, both levels | 90% of lines and branches | top 100% and 99.5%, bank 100% and 100% | `make ci` |
| Mutants, both levels | 26 of 30, 14 of 20 in control | top 29 and 17, bank 29 and 20 | `make ci` |
| Size | about 92,000 cells, 64 macros | 4 x 15,856 + 9,616 = 73,040 cells routed, 64 macros | r07, r08 |

The bench figures come from `signoff run signoff/stlb.toml --only bench`.
The SRAM paths rest on a typical-only timing view with a 10% derate, so
their slack is an estimate.

## Tools

The project needs the `signoff` command (the sign-off of every level; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, SymbiYosys (`sby`), Verilator,
Icarus Verilog, KLayout, and, for `make model` only, the Debian package
`rumur`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The project's own scripts cover what the command does not judge: flat
timing across both levels (`scripts/flat_timing.tcl`), a scan flush through
every chain of the routed netlists, a four-state simulation of the top, the
SLVT share, and the floorplan rules of both levels. Each is shown to fail
on the bad inputs of `tests/cases` by `make checks-selftest`. Model checks of
the register ring in `formal/` back its one coverage exclusion, and
`make proofs-selftest` shows them failing with free clocks.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants at both levels, the bank flow through placement with early sign-off and the floorplan rules, the top's synthesis with early sign-off |
| `make bank-final` | the bank from synthesis to GDS (`build/stlb_bank`), with the slew ECO on the routed database (`make bank-eco`) |
| `make bank-views` | the routed bank's abstract LEF and Liberty at SS, TT and FF, each in a session of its own, with the bank's mean clock insertion beside each |
| `make top-final` | the top from synthesis to GDS on the bank's views (`build/stlb`), with slew and hold repair on the routed database (`make top-eco`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours; outside CI) |
| `make proofs`, `make proofs-selftest` | the model checks of the register ring at the functional clocks (`formal/`), and their failure with free clocks |
| `make checks`, `make checks-selftest` | the own checks on the routed levels, and their bad inputs |
| `make flat-timing` | flat timing of both levels from their sign-off run folders, at SS and FF in both modes |
| `make model` | the Murphi models of lookup, fill and invalidation order (outside CI) |
| `make handoff HANDOFF_BANK_RUN=r07 HANDOFF_TOP_RUN=r08` | the hand-off views of both levels from their final databases (`build/handoff`), with a manifest and a read-back of every view |
| `make pin-tables`, `make pin-order-check` | the pin tables in `doc/pins` from the final databases, and the placed banks' spine order against them |

The test command is `make ci`.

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
| `formal/` | SymbiYosys proofs of the register ring and the equivalence arguments of surviving mutants |
| `tests/cases/` | bad inputs that the own checks and proofs must reject |

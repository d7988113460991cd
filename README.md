# Hexastyle-STLB

Hexastyle-STLB is the shared second-level TLB of one application core: 4,096
translations of 4 KB pages, tagged with ASID, VMID and translation regime, in
four set-interleaved banks of 128 sets by eight ways. It is implemented in
ASAP7 at 900 MHz (1.111 ns) as a top level `stlb` and a hardened bank
partition `stlb_bank` placed four times, with 64 `fakeram7_128x64` macros.
Two lookup ports, a walker fill port, an invalidation engine that sweeps
while lookups continue, a register ring and the L2 fill bus pass-through sit
in the top level's spine.

![Top level after placement, run r04](runs/img/r04_top_place.png)

The design is **not signed off**. Both levels are placed at full size at
1.111 ns with setup met at SS, and the bank's clock tree and global route
meet setup and hold at SS and FF. Detailed routing, GDS, the complete
sign-off runs and flat timing across both levels are the next work; the
open items stand in `signoff/pending`.

## Targets and results

The following table gives the specification's targets against what was
measured. Each figure names the run that made it; runs are described in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, both levels | 1.111 ns at SS, 5% OCV, 35 ps uncertainty | placed setup WNS 0.0 ps (bank worst +117.9 ps, top +3.1 ps), ideal clocks | r03b, r04 |
| Lookup latency, uncontended | at most 7 cycles | 6 cycles | `+test=workload` |
| Lookups completed, both ports, random stream | at least 1,500 per 1,000 cycles | 1,571 | `+test=workload` |
| Full sweep under that load | at most 256 cycles | 250 | `+test=workload` |
| Bank starting utilization | 53% | 52.9% | r03 |
| Channel between the banks of a side | at most 12 um | 10.2 um | r04 |
| SLVT share of cells | at most 35% | 9.8% of 64,707 placed cells (bank 9.9%, top 8.8%) | r03b, r04, `make slvt-check` |
| Bank clock insertion delay | 150 to 300 ps at SS, 80 to 200 ps at FF | 206 ps and 113 ps mean, 63 ps and 41 ps spread | r05 |
| Static IR drop | 1.0% bank, 2.0% top | not measured yet | |
| Setup and hold, extracted, SS and FF | no negative slack | not measured yet; bank at global route: setup +12.6 ps (SS), hold +10.1 ps (FF) | r05 |
| Size | about 92,000 cells, 64 macros | 64,707 cells placed, 64 macros | r01, r03b, r04 |

The bench figures come from `signoff run signoff/stlb.toml --only bench`.
The SRAM paths rest on a typical-only timing view with a 10% derate, so
their slack is an estimate.

## Tools

The project needs the `signoff` command (the sign-off of every level; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and, for `make model` only, the Debian package
`rumur`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench and mutants at both levels, the bank flow through placement with early sign-off and the floorplan rules, the top's synthesis with early sign-off |
| `make bank-place`, `make top-place` | the flow of each level through detailed placement (`build/stlb_bank`, `build/stlb`) |
| `make bank-views` | the bank's abstract LEF and Liberty at SS, TT and FF, each in a session of its own |
| `make checks` | the floorplan rules, the four-state simulation, scan flushes and the SLVT share |
| `make model` | the Murphi models of lookup, fill and invalidation order (outside CI) |

The test command is `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top (`rtl/top`), the bank (`rtl/bank`), the wrappers (`rtl/lib`) and the SRAM simulation model (`rtl/macro`) |
| `model/` | the transaction-level reference model and the Murphi models |
| `tb/` | the self-checking testbench and the benches of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the flow of each level |
| `scripts/` | scan insertion and stitching, the own checks, CI |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the own checks must reject |

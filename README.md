# Kinloss-SF

Kinloss-SF is one slice of the snoop filter of a 64-core server processor, built in ASAP7 for a 943 ps
clock (1.06 GHz). It sits beside one LLC slice and tracks, for every line that the clusters hold, a 25-bit
tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster. It answers each LLC
lookup within 9 cycles with the clusters that must be snooped, drops single-holder entries silently, finds
them again by discovery broadcasts, and removes shared victims by back-invalidation. The slice is four bank
partitions (`sf_bank`, each 8 ways by 256 sets in four SRAMs), one discovery partition (`sf_discovery`,
24 trackers with hold lists) and the L-shaped top (`sf_slice`) that joins them.

![Assembled slice, M1 to M7](doc/images/kinloss_sf_slice.png)

## Status

The slice is **not signed off**. Every level is routed to GDS and has been through the whole sign-off
command, and the project's own checks pass on the routed levels but for the top's hold-buffer share. What stands open is listed below and in
[signoff/pending](signoff/pending). The figures come from the layouts of commit `3779489`, built from the RTL frozen at `87e368e`, and each
run is recorded in [runs/](runs/README.rst).

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, setup at SS | 943 ps | +11.1 ps flat in func, +1574.1 ps in shift | flat timing, every level routed and extracted |
| hold at SS and FF | 0 ps | +30.3 ps SS, +4.1 ps FF flat | flat timing |
| insertion delay | 595 ps | 520.9 ps SS, 312.1 ps FF | flat timing |
| skew, SRAM pins included | 100 ps | 92.5 ps SS, 67.6 ps FF | flat timing |
| tap and SRAM-pin latency against each partition's assumption | 20 ps | worst 14.7 ps (u_bank1 SRAM pins, SS) | flat timing |
| uncertainty, port budgets, derates | as specified | sign-off sdc passes at every level | runs 04, 07, 09 |
| throughput, round-robin banks | 1000 requests per 1000 cycles | 1000 | bench run workload |
| response latency without discovery | 9 cycles | asserted on every response of every bench run | bench |
| utilization | bank 52%, discovery 58% | 50.8%, 59.1% | `make shares` on the routed levels |
| hold buffers | under 10% of cell area | bank 6.3%, discovery 4.4%, top **10.2%** (open) | `make shares` |
| SLVT | at most 28% of cells | bank 2.1%, discovery 4.6%, top 0% | `make shares` |
| static IR drop | 3% (1% each partition, 2% top) | bank 0.47%, discovery 0.13%, top 1.45% VDD and 1.37% VSS (estimates: SRAM power is the specification's) | sign-off ir, runs 07, 04, 09 |
| scan chains | 600 flops | bank 4 x 566, discovery 8 x 543, top 4 x 183; all 28 shift through the routed slice | `make scan-shift` |
| no control output unknown after reset | none | none | `make four-state` |
| mutants caught | 85% of 30, 70% of 20 | bank, discovery and slice each 26 of 30 | sign-off mutants |
| coverage | 90% of lines and branches | passes at every level | sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | partitions clean (runs 07, 04); top LVS clean, DRC **58 V4 spacing markers** (run 09, open) | sign-off drc, lvs |

### Open items

- The top's hold buffers take 10.2% of its cell area against a limit of under 10%. The top flow adds
  10 ps of hold margin at every timed input since a scan input missed hold by 2.7 ps (run 08); that
  margin should apply to the scan inputs alone.
- The top's final layout is the routed top after a scripted scan_en ECO (run 10). Its whole sign-off run
  (run 09) was made on the layout before the ECO; on the ECO'd layout the frozen, electrical, slack and
  routing checks, flat timing and the own checks were run, and DRC and LVS were not.
- The top's `levels` check needs whole runs of both partitions that pass on the current GDS and RTL.
  The bank's last whole run was open only on its mutation score and discovery's failed only on it; both
  now catch 26 of 30, but the whole runs were not repeated.
- The top's DRC finds 58 V4 spacing markers along `u_bank0`'s pin edge (run 09). The bank's abstract
  shows its M5 pin metal but not the V4 cuts under it, so the top's router places its own M4 to M5 vias
  too close. The abstract should carry those cuts, or the top should reach the pins on M5 alone.
- SRAM timing rests on typical-only views, and SRAM power on the specification's estimates, so slack
  through the SRAMs, power and every IR figure are estimates.
- The locked `cells` figures (38,000 for each partition, 26,000 for the top) are twice the
  specification's estimates (19,000, 19,000 and 13,000). They only bound the synthesized size, which is
  10,920, 16,584 and 2,352 cells.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with every port, field, register and collision outcome
in [doc/interface.rst](doc/interface.rst). Integration notes (port budgets, clock latencies, bump sites,
mesh requirements) are in [doc/integration.rst](doc/integration.rst), the review record in
[doc/design_review.rst](doc/design_review.rst) and the protocol models in
[doc/protocol_models.rst](doc/protocol_models.rst).

## Building

| command | what it does |
|---|---|
| `make -j 4 ci` | the test command, which `.ci/run` calls after installing what it needs: sign-off's source checks (lock, design, bench, coverage, mutants) at every level, the bank synthesized, placed and proved equal to its RTL, the early constraint checks at every level, and the floorplan check |
| `make place LEVEL=sf_bank` | one partition through synthesis, floorplan and placement (`floorplan`, `cts`, `route`, `final` and `views` go further) |
| `make top-synth top-floorplan top-place top-cts top-route top-finish` | the top, with the partitions' views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level, flat timing and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and constraints of every level under `build/handoff/` |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |

`build/` is expected to be a link to a folder outside the checkout (CI makes it `/var/cache/kinloss-build`).
Stages are redone when the content of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every
level, with the own checks passing, is signed off. Synthesis, place and route, simulation and equivalence
run on the tools listed, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst);
every command line that names them lives in `tools/`. Open tools do the rest: OpenROAD-flow-scripts for
the ASAP7 platform, OpenROAD for pictures, Verilator, KLayout for the GDS merge and the picture, and rumur
for the protocol models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `bank/`, `discovery/`, `top/`, `common/` wrappers |
| `tb/` | the slice testbench, reference model, cluster and mesh-stop models, and simulation models of the SRAMs and the clock gate |
| `tests/` | unit benches of each partition and the scan-shift bench |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC of every level, by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, clock, scan and repair scripts of every level |
| `scripts/` | floorplan check, flat timing, scan shift, four-state run, shares, layout picture |
| `signoff/` | sign-off configuration of every level, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review record, protocol models |
| `tools/` | tool includes, synthesis script, equivalence job and tool notes |

# Kinloss-SF

Kinloss-SF is one slice of the snoop filter of a 64-core server processor, built in ASAP7 for a 943 ps
clock (1.06 GHz). It sits beside one LLC slice and tracks, for every line that the clusters hold, a 25-bit
tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster. It answers each LLC
lookup within 9 cycles with the clusters that must be snooped, drops single-holder entries silently, finds
them again by discovery broadcasts, and removes shared victims by back-invalidation. The slice is four bank
partitions (`sf_bank`, each 8 ways by 256 sets in four SRAMs), one discovery partition (`sf_discovery`,
24 trackers with hold lists) and the L-shaped top (`sf_slice`) that joins them.

![The slice's placement: the L outline, the four banks with their SRAMs, discovery, and the pin edges (make pictures, release run)](doc/images/kinloss_sf_slice.png)

## Status

The slice is **signed off** on the design files of commit `960451c` (RTL frozen at `87e368e`).
Run 14 built every level from a clean checkout with an empty build folder through `make signoff`, and
every project check passed there. The command refused that invocation's sign-off step, because it was
given `--record` and `--release` together, so the three whole runs were made by hand on that same build
with the figures recorded: SIGNOFF PASS at `sf_bank`, `sf_discovery` and `sf_slice`. The release runs on
that build (run 15, `--release`) passed at every level too. Every run is
recorded in [runs/](runs/README.rst), and [signoff/pending](signoff/pending) is empty.

| target (specification) | limit | measured (run 14) | check |
|---|---|---|---|
| sign-off command | SIGNOFF PASS at every level | PASS, PASS, PASS (run 14); release runs PASS, PASS, PASS (run 15) | `signoff run`, `signoff run --release` |
| clock, setup at SS | 943 ps | flat +22.6 ps in func, +1,585.7 ps in shift; bank +29.7 ps, discovery +29.6 ps, top +41.1 ps alone | flat timing, sign-off slack |
| hold at SS and FF | 0 ps | flat +30.3 ps SS, +12.2 ps FF; bank +14.1 ps, discovery +13.3 ps, top +10.3 ps at FF | flat timing, sign-off slack |
| insertion delay | 595 ps | 521.5 ps SS, 309.7 ps FF | flat timing |
| skew, SRAM pins included | 100 ps | 88.3 ps SS, 65.1 ps FF | flat timing |
| tap and SRAM-pin latency against each partition's assumption | 20 ps | worst 10.6 ps (`u_bank1` tap, SS) | flat timing |
| die area at RTL freeze | bank 12,220 to 12,700 um2, discovery 5,375 to 5,565 um2, slice at most 130,400 um2 | 12,616, 5,453 and 126,829 um2 | sign-off goals |
| utilization | bank 52% to 54%, discovery 58% | 52.3%, 59.1% | `make shares` |
| hold buffers | under 10% of cell area | bank 6.3%, discovery 4.4%, top 3.8% | `make shares` |
| SLVT | at most 28% of cells | bank 2.3%, discovery 4.6%, top 0% | `make shares` |
| static IR drop | 3% (1% each partition, 2% top) | bank 0.46%, discovery 0.13%, top 1.58% VDD and 1.53% VSS (estimates: SRAM power is the specification's) | sign-off ir |
| throughput, round-robin banks | 1000 requests per 1000 cycles | 1000 | bench run workload |
| response latency without discovery | 9 cycles | asserted on every response of every bench run | bench |
| scan chains | 600 flops | bank 4 x 566, discovery 8 x 543, top 4 x 183; all 28 shift through the routed slice | `make scan-shift` |
| no control output unknown after reset | none | none | `make four-state` |
| mutants caught | 85% of 30, 70% of 20 in control | bank 28 of 30, discovery 26 of 30, slice 28 of 30; control 19, 20 and 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | passes at every level | sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | no judged marker at any level, LVS clean (run 14; the deck runs on a sample of windows) | sign-off drc, lvs |
| CI from an empty build folder | 20 minutes | 9.4 minutes (run 13) | `.ci/run` |

### Open items and known weaknesses

- SRAM timing rests on typical-only views (derated 10% either way), and SRAM power on the
  specification's estimates, which the sign-off command adds on top of the SRAM Liberty power (a bank
  reports 32.0 mW of SRAM power). Slack through the SRAMs, power and every IR figure are estimates.
- The DRC deck judges a sample of windows at each level. At the top two draws of 260 of its 1,296
  windows passed (run 14); the rest of the die was not judged.
- Four mutants survive at discovery and two at the bank and the slice; each is listed with its reason in
  doc/mutant_survivors.rst. One discovery survivor shows that bit 0 of the matched tracker number is
  never read.
- The partitions' tap assumptions (260 ps at SS) were kept; the taps land 3 to 11 ps under them by
  design, and every tap and SRAM pin lies within 10.6 ps of its assumption.
- `make handoff` as a single command, which lays the top out again first, was not run on the release
  build; its three own steps were (integration notes, section Hand-off views).
- A park that reaches a tracker just after it closed replays at once, so a request steered just after
  the close may be answered first (order free, coherence unaffected), and the mesh stop must deliver
  snoops to each cluster in issue order (doc/plan.rst).

## Release 1.0

Release 1.0 is the hand-off described in [doc/release.rst](doc/release.rst): the design files of commit
`960451c`, rebuilt from a clean checkout and judged in run 14, and passed by the release runs of run 15
(SIGNOFF PASS at every level) on commit `65b8e3c`, which adds only records and documents. `make handoff` writes the
set (routed databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone constraints by mode
and corner, flat reports) under `build/handoff/`; the list of files, the targets that make them and the
checks run on each are in the integration notes, section Hand-off views.

## Documents

The specification is [doc/plan.rst](doc/plan.rst), with every port, field, register and collision outcome
in [doc/interface.rst](doc/interface.rst). Integration notes (outline, pins, keep-outs, port budgets,
clock latencies, clock distribution and hold closure, bumps, reset, scan, hand-off views) are in
[doc/integration.rst](doc/integration.rst), the review record in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst) and the mutants that survive
the bench, with their reasons, in [doc/mutant_survivors.rst](doc/mutant_survivors.rst).

## Building

| command | what it does |
|---|---|
| `make -j 4 ci` | the test command, which `.ci/run` calls after installing what it needs and emptying `build/`: sign-off's source checks (lock, design, bench, coverage, mutants) at every level, the bank synthesized, placed and proved equal to its RTL, the early constraint checks at every level, and the floorplan check |
| `make place LEVEL=sf_bank` | one partition through synthesis, floorplan and placement (`floorplan`, `cts`, `route`, `final` and `views` go further) |
| `make top-synth top-abstracts top-floorplan top-place top-cts top-route top-finish` | the top, with the partitions' views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at every level (figures recorded), flat timing and the project's own checks |
| `make handoff` | the hand-off set of every level under `build/handoff/` |
| `make hold-classes LEVEL=...` | a routed level's hold buffers by path class and corner |
| `make pictures` | the layout pictures in `doc/images` from the routed levels |
| `make model` | the two protocol models (outside CI; needs the `rumur` package) |

`build/` is expected to be a link to a folder outside the checkout. Stages are redone when the content
of their inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every
level, with the own checks passing, is signed off. Synthesis, place and route, simulation and equivalence
run on the tools listed, with their versions and the step each one runs, in [tools/README.rst](tools/README.rst);
every command line that names them lives in `tools/`. Open tools do the rest: OpenROAD-flow-scripts for
the ASAP7 platform, OpenROAD for stage pictures, Verilator, KLayout for the GDS merge and the pictures,
and rumur for the protocol models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `bank/`, `discovery/`, `top/`, `common/` wrappers |
| `tb/` | the slice testbench, reference model, cluster and mesh-stop models, and simulation models of the SRAMs (with test-only fault planting) and the clock gate |
| `tests/` | unit benches of each partition and the scan-shift bench |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC of every level, by mode (`func`, `shift`) |
| `flow/` | floorplan, macro, pin, grid, clock, scan, repair, abstract and hand-off scripts of every level |
| `scripts/` | floorplan check, flat timing, scan shift, four-state run, shares, layout picture |
| `signoff/` | sign-off configuration of every level, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review record, protocol models, release note |
| `tools/` | tool includes, synthesis script, equivalence job and tool notes |

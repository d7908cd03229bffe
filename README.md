# Kinloss-SF

Kinloss-SF is one slice of the snoop filter of a 64-core server processor, built in ASAP7 in two clock
grades from one RTL: 943 ps (1.06 GHz, release 1.0) and 833 ps (1.2 GHz, the grade that release 1.1
adds), in the same outline and with the same pins. It sits beside one LLC slice and tracks, for every line that the clusters hold, a 25-bit
tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster. It answers each LLC
lookup within 9 cycles with the clusters that must be snooped, drops single-holder entries silently, finds
them again by discovery broadcasts, and removes shared victims by back-invalidation. The slice is four bank
partitions (`sf_bank`, each 8 ways by 256 sets in four SRAMs), one discovery partition (`sf_discovery`,
24 trackers with hold lists) and the L-shaped top (`sf_slice`) that joins them.

![The slice's placement: the L outline, the four banks with their SRAMs, discovery, and the pin edges (make pictures, release run)](doc/images/kinloss_sf_slice.png)

## Status

Both grades are **signed off**: SIGNOFF PASS at `sf_bank`, `sf_discovery` and `sf_slice`, and every own
check passing, each from a clean checkout with an empty build folder. The RTL is the same for both and
unchanged since the freeze at `87e368e`, and the bench is the locked one. Every run is recorded in
[runs/](runs/README.rst), and [signoff/pending](signoff/pending) is empty.

| grade | period | built and judged | release runs | verdicts |
|---|---|---|---|---|
| 1.0 | 943 ps | run 14 (commit `960451c`); again in run 18 from commit `d461ef1`, and its layouts rebuilt identically at `68fa611` | run 15; run 18's runs were release runs against run 14's record | PASS, PASS, PASS |
| 1.1, 1.2 GHz | 833 ps | run 19 (commit `6d48399` built, `68fa611` judged: a quoting fix in the Makefile only) | run 20 (commit `9220fef`, which adds the record): PASS, PASS, PASS | PASS, PASS, PASS (run 19) |

### The 943 ps release (1.0)

| target (specification) | limit | measured (run 14, reproduced in run 18) | check |
|---|---|---|---|
| sign-off command | SIGNOFF PASS at every level | PASS, PASS, PASS (runs 14, 15 and 18) | `signoff run`, `signoff run --release` |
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
| DRC, LVS | no marker beyond a stock block's | no judged marker at any level, LVS clean (runs 14 and 18; the deck runs on a sample of windows) | sign-off drc, lvs |
| CI from an empty build folder | 20 minutes | 9.6 minutes (commit `38348dc`, empty build folder and empty HOME) | `.ci/run` |

### The 1.2 GHz grade (1.1)

Built with `GRADE=1200`: the grade's constraints (`constraints/LEVEL/grade_1200.tcl`), flow settings
(`flow/LEVEL/grade_1200.mk`) and configurations (`signoff/LEVEL_1200.toml`, which include the grade's
locked limits), into `build/1200/`. The partitions keep the release's outlines and pins; what differs
for an integrator is in the integration notes, section The 1.2 GHz grade. Where the 110 ps came from and
how each class of path was closed is in runs 16 and 17; the RTL was not touched, and no violation was
left after routing, so no ECO stage ran and sign-off judged the routed layouts as the flow wrote them.

![The 1.2 GHz grade's slice: the same L, partitions and pins as the release (make pictures GRADE=1200, run 19)](doc/images/kinloss_sf_slice_1200.png)

| target (specification at 833 ps) | limit | measured (run 19) | check |
|---|---|---|---|
| sign-off command | SIGNOFF PASS at every level | PASS, PASS, PASS (run 19, recorded); release runs PASS, PASS, PASS (run 20) | `signoff run`, `signoff run --release` |
| clock, setup at SS | 833 ps | flat +16.2 ps in func, +1,578.7 ps in shift; bank +18.4 ps, discovery +13.9 ps, top +37.0 ps alone | flat timing, sign-off slack |
| hold at SS and FF | 0 ps; FF not under 1.0's margins without a reason | flat +26.1 ps SS, +14.8 ps FF (1.0: +12.2 ps); bank +10.0 ps (1.0: +14.1 ps, see open items), discovery +14.2 ps (+13.3 ps), top +17.2 ps (+10.3 ps) at FF | flat timing, sign-off slack |
| insertion delay | 595 ps | 519.3 ps SS, 305.5 ps FF | flat timing |
| skew, SRAM pins included | 100 ps | 87.7 ps SS, 56.1 ps FF | flat timing |
| tap and SRAM-pin latency against each partition's assumption | 20 ps | worst 11.5 ps (`u_bank1` SRAM pins, FF) | flat timing |
| die area: the release's outline | bank 12,220 to 12,700 um2, discovery 5,375 to 5,565 um2, slice at most 130,400 um2 | 12,616, 5,453 and 126,829 um2 | sign-off goals |
| hold buffers | under 10% of cell area | bank 4.4%, discovery 2.0%, top 8.9% | `make shares` |
| SLVT | at most 28% of cells | bank 3.6%, discovery 10.3%, top 17.3% | `make shares` |
| static IR drop with the scaled SRAM power | 3% (1% each partition, 2% top) | bank 0.58%, discovery 0.67% VDD and 0.28% VSS, top 1.80% VDD and 1.73% VSS (estimates) | sign-off ir |
| throughput, round-robin banks | 1000 requests per 1000 cycles | 1000 | bench run workload |
| response latency without discovery | 9 cycles | asserted on every response of every bench run (locked bench) | bench |
| scan chains | 600 flops | bank 4 x 566, discovery 8 x 543, top 4 x 183; all 28 shift through the routed slice | `make scan-shift GRADE=1200` |
| no control output unknown after reset | none | none (same RTL) | `make four-state` |
| mutants caught | 85% of 30, 70% of 20 in control | bank 28 of 30, discovery 26 of 30, slice 28 of 30; control 19, 20 and 20 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | passes at every level | sign-off coverage |
| DRC, LVS | no marker beyond a stock block's | no judged marker at any level, LVS clean (run 19; the deck runs on a sample of windows) | sign-off drc, lvs |

### Open items and known weaknesses

- Both grades: SRAM timing rests on typical-only views (derated 10% either way), and SRAM power on the
  specification's estimates (6.0 and 2.0 mW at 943 ps, 6.8 and 2.3 mW at 833 ps), which the sign-off
  command adds on top of the SRAM Liberty power. Slack through the SRAMs, power and every IR figure are
  estimates.
- Both grades: the DRC deck judges a sample of windows at each level; the rest of the die was not judged.
- The grade's bank holds 10.0 ps at FF on its own, under the release's 14.1 ps. The path is `scan_in[1]`
  into its chain's first flop, whose minimum input delay the bank's constraints set at 0 ps from the
  mean clock arrival; the flop's clock branch, behind a clock gate, arrives 19 ps after the input's
  reference. Inside the slice that pin is driven from the top's scan chain, and flat timing holds the
  whole slice +14.8 ps at FF, over the release's +12.2 ps. The bank's repair margin was not raised, which
  would have meant building and judging the grade again.
- The grade's discovery drops 0.67% at VDD (release 0.12%), at one of the clock root's pad buffers in the
  top row beside the clock pin; inside the 1% limit, but the cause was not traced (run 19).
- The grade's top spends 8.9% of its cell area on hold buffers (under the 10% limit; release 3.8%),
  after its hold margin went from 15 to 25 ps.
- The grade's slice counts its partitions' power as measured on their routed layouts in run 17 (39.0 and
  3.5 mW); the clean build's own partition runs measured 39.04 and 3.46 mW on the same layouts (run 19).
- Four mutants survive at discovery and two at the bank and the slice in the release (the grade's runs:
  the same mutants, one for one); each is listed with its reason in doc/mutant_survivors.rst. One discovery survivor shows
  that bit 0 of the matched tracker number is never read.
- The partitions' tap assumptions (260 ps at SS) were kept in both grades; the taps land 3 to 11 ps under
  them by design.
- A park that reaches a tracker just after it closed replays at once, so a request steered just after
  the close may be answered first (order free, coherence unaffected), and the mesh stop must deliver
  snoops to each cluster in issue order (doc/plan.rst).

## Releases

Release 1.0 is the hand-off described in [doc/release.rst](doc/release.rst): the design files of commit
`960451c`, rebuilt from a clean checkout and judged in run 14, and passed by the release runs of run 15.
Release 1.1 ([doc/release_1_1.rst](doc/release_1_1.rst)) adds the 1.2 GHz grade and keeps the 943 ps design
buildable and signed off beside it (run 18). `make handoff` (or `make handoff GRADE=1200`) writes each
grade's set (routed databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, stand-alone
constraints by mode and corner, flat reports) under `build/handoff/` or `build/1200/handoff/`, from the
signed-off layouts and without laying any level out again; the files, the targets that make them and the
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
| `make signoff` | every level of the 943 ps release from a clean checkout to GDS, the sign-off command at every level (figures recorded), flat timing and the project's own checks |
| `make signoff GRADE=1200` | the same for the 1.2 GHz grade, into `build/1200/` (every target takes `GRADE`) |
| `make handoff` | the hand-off set of every level under `build/handoff/` (`GRADE=1200`: `build/1200/handoff/`), from the routed layouts, laying out nothing whose inputs are unchanged |
| `make path-classes LEVEL=... CLASSES_STAGE=...` | the worst setup path of each class (ports by class, register to register, SRAM in and out, clock-gate enables) of a saved stage |
| `make release-pins` | the release's partition pin positions for the grade, from a 943 ps build's placed layouts |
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
| `constraints/` | SDC of every level, by mode (`func`, `shift`), and each grade's parameters (`grade.tcl`, `grade_1200.tcl`) |
| `flow/` | floorplan, macro, pin, grid, clock, scan, repair, abstract and hand-off scripts of every level |
| `scripts/` | floorplan check, flat timing, scan shift, four-state run, shares, layout picture |
| `signoff/` | sign-off configuration of every level and grade, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review record, protocol models, release notes (1.0, 1.1) |
| `tools/` | tool includes, synthesis script, equivalence job and tool notes |

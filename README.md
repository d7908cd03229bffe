# Kinloss-SF

Kinloss-SF is one slice of the snoop filter of a 64-core server processor, built in ASAP7 in two clock
grades from one RTL: 943 ps (1.06 GHz, release 1.0) and 833 ps (1.2 GHz, the grade that release 1.1
adds), in the same outline and with the same pins. Release 1.2 adds a per-bank DROP_LIMIT register to
both grades, taken as an ECO on each grade's signed-off bank, and release 2.0 is the second base: 1.2's
function laid out afresh at every level of both grades, with spare cells for changes in metal alone. Release 2.1 takes the first such change: each bank's LAST_ERROR keeps the first tag error, with VALID and OVERFLOW, and ID reads 0x5F5F_0002. Release 3.0 is the third base: 2.1's function
with the mend of the parking order after a reinstall (a request parked around a tracker's close could
be overtaken by a younger request of its line, so an evict followed by a read from one cluster lost that
cluster from the entry), laid out afresh at every level of both grades, and ID reads 0x5F5F_0003. It sits beside one LLC slice and tracks, for every line that the clusters hold, a 25-bit
tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster. It answers each LLC
lookup within 9 cycles with the clusters that must be snooped, drops single-holder entries silently, finds
them again by discovery broadcasts, and removes shared victims by back-invalidation. The slice is four bank
partitions (`sf_bank`, each 8 ways by 256 sets in four SRAMs), one discovery partition (`sf_discovery`,
24 trackers with hold lists) and the L-shaped top (`sf_slice`) that joins them.

![The slice's placement: the L outline, the four banks with their SRAMs, discovery, and the pin edges (make pictures, release run)](doc/images/kinloss_sf_slice.png)

## Status

Releases 1.0 and 1.1 are **signed off**: SIGNOFF PASS at `sf_bank`, `sf_discovery` and `sf_slice`, and
every own check passing, each from a clean checkout with an empty build folder. Their RTL is the same and
unchanged since the freeze at `87e368e`, and their bench is the locked one. Release 1.2, the drop-limit
ECO of both grades, is **not signed off**: in run 24, one `make signoff ECO=eco1 [GRADE=1200]
SIGNOFF_FLAGS=--release` per grade from a clean checkout with an empty build folder, both banks pass with
the release bars, and discovery and the top pass every check but `frozen`, its `goals` and the top's
`levels`, which stop because those layouts are byte for byte the release's, as the ECO requires; these
are 'tool:' rows in `signoff/pending` (section Release 1.2), and the sign-off command at 1.6d still
stops on them (tried again in runs 26 and 29). Run 24 gave run 23's verdicts and figures exactly. Release 2.0,
the second base of both grades, is **signed off**: run 26 built each grade with one `make signoff BASE=2
[GRADE=1200]` from a clean checkout with an empty build folder, its record runs gave SIGNOFF PASS at
all six levels with every own check passing, and the release runs (`--release`), which compare with
that record under the release bars, gave SIGNOFF PASS at all six levels. Release 2.1, the metal-only
ECO on the second base, is **not signed off**: in run 27, one `make signoff BASE=2 ECO=eco2` from a clean
checkout of `9a856f3` with an empty build folder, the 943 ps bank and slice fail `slack` (the clear path,
-315 ps at SS) and `frozen` (V3 and above change), and the slice's `levels` follows the bank; every other
check and every own check but flat setup at SS passed. The 833 ps grade's top does not route yet, and no
833 ps sign-off run was made (section Release 2.1). Release 3.0, the third base with the mended parking
order after a reinstall, is **signed off**: run 29 built each grade with one `make signoff BASE=3 [GRADE=1200]` from a clean checkout of `24e1e03` with an
empty build folder; its record runs gave SIGNOFF PASS at all six levels with every own check passing,
and its release runs (`--release`, at `742cd5c`, which holds the record) gave SIGNOFF PASS at all six
levels (section Release 3.0). Releases 1.0 to 2.1 carry the
parking fault that release 3.0 mends (open items). Every run is recorded in [runs/](runs/README.rst).

| release | grade | period | built and judged | release runs | verdicts |
|---|---|---|---|---|---|
| 1.0 | 943 ps | 943 ps | run 14 (commit `960451c`); again in run 18 from commit `d461ef1`, and its layouts rebuilt identically at `68fa611` and again at `325874e` (run 22) | run 15; run 18's runs were release runs against run 14's record | PASS, PASS, PASS |
| 1.1 | 1.2 GHz | 833 ps | run 19 (commit `6d48399` built, `68fa611` judged: a quoting fix in the Makefile only); layouts rebuilt identically at `325874e` (run 22) | run 20 (commit `9220fef`, which adds the record): PASS, PASS, PASS | PASS, PASS, PASS (run 19) |
| 1.2 | 943 ps | 943 ps | run 24 (clean checkout and empty build folder at `aae1336`); before it runs 22 and 23 | runs 23 and 24 (`--release`) | bank PASS (release bars); discovery 26 passed and slice 27 passed, each failed under the release bars only on the 'tool:' rows (`frozen`, its `goals`, and the slice's `levels`, which follows discovery's) (run 24, commit `aae1336`) |
| 1.2 | 1.2 GHz | 833 ps | run 24 (clean checkout and empty build folder at `0841d40`, which differs from `aae1336` in documents alone); before it runs 22 and 23 | runs 23 and 24 (`--release`) | bank PASS (release bars); discovery 26 passed and slice 27 passed, each failed under the release bars only on the 'tool:' rows (run 24, commit `0841d40`) |
| 2.0 | 943 ps | 943 ps | run 26 (clean checkout and empty build folder at `fce16e9`, `make signoff BASE=2`, recorded) | run 26: bank PASS (28 passed) and discovery PASS (27) at `1414284`, slice PASS (29) at `cfe23cb` | PASS, PASS, PASS (run 26, record runs) |
| 2.0 | 1.2 GHz | 833 ps | run 26 (clean checkout and empty build folder at `c318968`, flow files as at `fce16e9`, `make signoff BASE=2 GRADE=1200`, recorded) | run 26 at `59a51d7`: bank PASS (28 passed), discovery PASS (27), slice PASS (29 passed) | PASS, PASS, PASS (run 26, record runs) |
| 2.1 | 943 ps | 943 ps | run 27 (clean checkout and empty build folder at `9a856f3`, `make signoff BASE=2 ECO=eco2`, recorded) | not run | discovery (2.0) PASS; bank FAIL (slack, frozen); slice FAIL (slack, frozen, levels) |
| 2.1 | 1.2 GHz | 833 ps | ECO stage only (run 27): the top's touched nets do not route | not run | not judged |
| 3.0 | 943 ps | 943 ps | run 29 (clean checkout and empty build folder at `24e1e03`, `make signoff BASE=3`, recorded); before it run 28 at `dae247e` | run 29 at `742cd5c` (`--release`, the record's commit, same build folder): bank PASS (28 passed), discovery PASS (27), slice PASS (29) | PASS, PASS, PASS (run 29, record runs) |
| 3.0 | 1.2 GHz | 833 ps | run 29 (clean checkout and empty build folder at `24e1e03`, `make signoff BASE=3 GRADE=1200`, recorded) | run 29 at `742cd5c` (`--release`, the record's commit, same build folder): bank PASS (28 passed), discovery PASS (27), slice PASS (29) | PASS, PASS, PASS (run 29, record runs) |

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

### Release 1.2: the drop limit (both grades)

DROP_LIMIT at offset 0x20 of each bank: RW, bits 2:0, reset 7; a single-holder victim is dropped silently
only while its set's counter is below the limit, and SATURATIONS counts every one refused (interface
document, sections Register port and Drop limit). `rtl/`, `tb/` and the release flows are unchanged; the
change is the patches in `eco/eco1/` and an ECO on each grade's rebuilt, signed-off bank
(`make signoff ECO=eco1`, `make signoff GRADE=1200 ECO=eco1`; plan, section Release 1.2, the drop
limit; release note [doc/release_1_2.rst](doc/release_1_2.rst)). Discovery and the top keep their
signed-off layouts byte for byte. The ECO routes the bank inside the frozen top's context (run 22).

![The 943 ps bank's ECO corner: the 33 new cells and the top's wires that stood as obstructions (make eco-picture ECO=eco1, run 22)](doc/images/sf_bank_eco1.png)

| target (specification) | limit | 943 ps | 833 ps | check |
|---|---|---|---|---|
| sign-off command, ECO configurations | SIGNOFF PASS at every level, release runs | bank PASS (29 passed, release run); discovery 26 passed, slice 27 passed, each failed under the release bars only on the 'tool:' rows | bank PASS (29 passed, release run); discovery 26 passed, slice 27 passed, each failed under the release bars only on the 'tool:' rows | `signoff run --release` (runs 23 and 24) |
| start databases | the released ones | every level's final DEF and GDS equal the release's (SHA-256) | the same | ECO stage, `runs/release_hashes.csv` |
| function: patched bench on the patched RTL and every ECO'd netlist | passes | bench 15 of 15 and gatesim 24 of 24 at every level (runs 23 and 24) | the same (synthesized and final netlist, 4 starts each; runs 23 and 24) | sign-off bench, gatesim |
| 9-cycle bound, one request a cycle at the reset value | 1000 per 1000 cycles | 1000 | 1000 | bench run workload |
| throughput with DROP_LIMIT = 0 in every bank, round-robin over 16 sets a bank with 12 tags each | measured | 999 per 1000 cycles: the tracker credit, with the mesh stop's answers 2 to 12 cycles late | 999 | bench run drop_limit, case no_drops |
| mutants on the patched RTL | 85% of 30, 70% of 20 in control | bank 28 of 30, 19 of 20; discovery 26 of 30, 20 of 20; slice 28 of 30, 20 of 20 (runs 23 and 24) | the same at every level (runs 23 and 24) | sign-off mutants |
| coverage on the patched RTL | 90% of lines and branches | lines 100% at every level; branches 98.5%, 99.2% and 98.8% at the bank, discovery and slice (runs 23 and 24) | the same (runs 23 and 24) | sign-off coverage |
| equivalence of each ECO'd netlist | proved against the re-synthesized patched RTL and the patched RTL | both proofs pass at every level (runs 23 and 24) | the same; bank: 2,266 registers, 164 outputs, 460 macro inputs (runs 23 and 24) | sign-off equiv, rtl |
| ECO: cells removed, moved, added | 0, 0, at most 40 (plan) | 0, 0, 33 (3 flops, 20 gates, 10 hold buffers) | 0, 0, 32 (9 hold buffers) | sign-off goals, frozen |
| ECO: pins, outline, placement, clock tree of the bank | unchanged | unchanged (frozen, 7 of 7) | unchanged (frozen, 7 of 7) | sign-off frozen |
| ECO: new flops on scan chains and clock leaves | at most 600 a chain; existing leaves | chain 3: 568 (ahead of `u_lost_sets.count[0]`), leaf `clknet_leaf_16_clk`, no clock cell added or moved | chain 2: 569, leaf `clknet_leaf_12_clk` | ECO stage log, `make scan-shift` |
| ECO: nets rerouted | the touched nets alone | 266: 58 touched nets and the nets that the router moved aside (open item) | 248: 57 touched nets and the nets that the router moved aside (open item) | sign-off `nets_rerouted` |
| discovery and top unchanged | byte for byte | final DEF and GDS of discovery, and the top's DEF and own GDS shapes, equal the release's (ECO stage); sign-off's `frozen` stops on equal layouts: pending, 'tool:' | the same (ECO stage); `frozen` pending, 'tool:' | sign-off frozen (`cells_added` 0, `nets_rerouted` 0) |
| setup at SS, hold at SS and FF, 5% OCV, both modes | 0 ps | bank +12.3 ps setup, +9.5 ps hold at FF (`rg_addr[5]` to `rg_rdata[1:2]`); discovery +29.6 ps, +13.3 ps and top +41.1 ps, +10.3 ps (unchanged); flat +22.6 ps setup, +30.3 ps hold at SS, +9.1 ps at FF (release +12.2 ps on the same path, whose delays are the release's: the output budget's reference register moved 3.1 ps later, run 24) | bank +10.1 ps setup (`rg_addr[5]` to `rg_rdata[2]`), +10.2 ps hold at FF; discovery +13.9 ps, +14.2 ps and top +37.0 ps, +17.2 ps (unchanged); flat +16.2 ps setup, +26.1 ps hold at SS, +14.8 ps at FF, the release's figures on the same paths (runs 23 and 24) | sign-off slack, flat timing |
| the rest as in each release (insertion, skew, latencies, hold buffers, SLVT, IR, scan shift, four-state, DRC, LVS) | the release's limits | IR 0.46%, 0.13%, 1.58% (VDD); DRC and LVS clean at every level; flat insertion 521.5 ps, skew 88.3 ps (SS), latencies within 10.6 ps; hold buffers 6.3%, 4.4%, 3.8%; SLVT 2.4%, 4.6%, 0%; scan shift through all 28 chains, four-state run (runs 23 and 24) | bank IR 0.58%, DRC and LVS clean; IR 0.58%, 0.67%, 1.80% (VDD); DRC and LVS clean at every level; flat insertion 519.3 ps, skew 87.7 ps (SS), latencies within 11.5 ps; hold buffers 4.4%, 2.0%, 8.9%; SLVT 3.7%, 10.3%, 17.3%; scan shift through all 28 chains, four-state run (runs 23 and 24) | sign-off, own checks |
| CI with the ECO's source checks | 20 minutes | 791 s (commit `0e18e1e`, empty build folder and empty HOME, machine lightly loaded); 785 s and 1,291 s under sign-off load; 738 s at `f21bea8` beside a sign-off run (run 24) | | `.ci/run` |

### Release 2.0: the second base (both grades)

Release 1.2's function, DROP_LIMIT included, synthesized and laid out afresh at every level of both
grades, with spare cells at every level and the layout fixes that releases 1.1 and 1.2 left open: built
with `BASE=2` into `build/base2/` and `build/1200/base2/` and judged by `signoff/LEVEL_base2.toml` and
`signoff/LEVEL_1200_base2.toml`, which include the locked limits of their name. Releases 1.0 to 1.2 still
build from the same checkout with their commands and give the recorded layouts (run 26). The plan's
section Release 2.0, the integration notes' section Release 2.0 and [doc/release_2_0.rst](doc/release_2_0.rst)
hold the design, the figures for an integrator and the release note; the review is rows B1 to B10 of
the design review.

![The 943 ps bank's spare clusters and their 30 um reach (make spare-pictures BASE=2, run 26)](doc/images/sf_bank_spares.png)

| target (specification) | limit | 943 ps | 833 ps | check |
|---|---|---|---|---|
| sign-off command, second base's configurations | SIGNOFF PASS at every level, then release runs | PASS, PASS, PASS (27, 26 and 28 passed; run 26 at `fce16e9`, recorded); release runs PASS, PASS, PASS (28, 27 and 29 passed) | PASS, PASS, PASS (27, 26 and 28 passed; run 26 at `c318968`, recorded); release runs PASS, PASS, PASS (28, 27 and 29 passed) | `make signoff BASE=2 [GRADE=1200]`, `signoff run` |
| releases 1.0 to 1.2 still built by their own commands | the recorded layouts | every final DEF and GDS of both releases equal to `runs/release_hashes.csv` (run 26, clean checkouts at `fce16e9` and again at `7a49352`) | the same | `scripts/release_hashes.py` |
| the second base rebuilt | run 26's layouts | every final DEF and GDS equal to `runs/base2_hashes.csv` (written from run 26's build folders; rebuilt at `7a49352`) | the same | `scripts/release_hashes.py` |
| function: 1.2's bench on every level's synthesized and final netlist | passes | bench 12 of 12 runs, gatesim 24 of 24 at every level | the same at every level | sign-off bench, gatesim |
| 9-cycle bound, one request a cycle at the reset value; DROP_LIMIT = 0, round-robin over 16 sets a bank with 12 tags each | 1000 per 1000 cycles; measured | 1000; 999 with DROP_LIMIT = 0 | 1000; 999 with DROP_LIMIT = 0 | bench runs workload, drop_limit (case no_drops) |
| equivalence | `equiv` and `rtl` at every level | pass at every level (the top's 9 spare flops are not among its 731 proved registers) | pass at every level | sign-off equiv, rtl |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | bank 28 of 30 (one more equivalent), 19 of 20; discovery 26, 20; slice 28, 20: release 1.2's survivors exactly; lines 100%, branches 98.5%, 99.2%, 98.8% | the same mutants, counts and survivors; the same coverage | sign-off mutants, coverage |
| setup at SS, hold at SS and FF, 5% OCV, both modes | 0 ps | bank +23.3 ps, +13.0 ps at FF; discovery +21.3 ps, +14.6 ps; top +38.5 ps, +8.8 ps; flat +19.1 ps, +22.7 ps at SS, +9.2 ps at FF (`rsp_data[26]` out, release 1.2 +9.1 ps) | bank +19.9 ps, +14.7 ps; discovery +8.5 ps, +15.9 ps; top +31.1 ps, +15.3 ps; flat +15.9 ps, +33.0 ps at SS, +14.9 ps at FF (release 1.1 +14.8 ps) | sign-off slack, flat timing |
| drop limit's read path in the bank (into `rg_rdata[2:0]`) | report against 1.0, 1.1 and 1.2 | setup +23.5 ps, hold at FF +23.9 ps (1.0: bank +29.7, +14.1; 1.2: +12.3, +9.5) | setup +20.5 ps, hold +20.6 ps (1.1: bank +18.4, +10.0; 1.2: +10.1, +10.2) | `make endpoint-slack BASE=2` |
| insertion, skew with SRAM pins, latencies against the assumptions | 595 ps, 100 ps, 20 ps | 519.0 ps, 93.3 ps at SS; within 12.8 ps | 520.4 ps, 92.8 ps at SS; within 14.2 ps | flat timing |
| hold buffers, SLVT | under 10% of cell area; at most 28% of cells | bank 3.3%, discovery 1.9%, top 3.6%; SLVT 2.6%, 2.2%, 0% | bank 4.2%, discovery 2.3%, top 7.1% (release 1.1: 8.9%); SLVT 5.5%, 10.1%, 11.5% | `make shares` |
| static IR drop | 1% each partition, 2% top | bank 0.47%, discovery 0.20%, top 1.58% | bank 0.59%, discovery 0.18% (release 1.1: 0.67%), top 1.80% | sign-off ir |
| spare cells | a cluster within 30 um of every register | bank 14 clusters (210 cells with their tie cells), discovery 15 (225), top 9 (135); farthest register 18.4, 18.3 and 18.6 um | bank 14 (210), discovery 17 (255), top 9 (135); 18.7, 18.1 and 20.8 um | spare check (`make spare-report BASE=2`) |
| utilization | bank 52% to 54%, discovery 58% | 51.9% (under the plan's band: fewer hold buffers on scan inputs, open items), 58.4% (spares 1.18% and 0.78% of cell area) | 52.4%, 58.7% | `make shares` |
| scan chains | 600 flops, all shifting | bank 567, 567, 567, 565; discovery 7 x 543, 539; top 183, 183, 183, 180; all 28 shift; stitched in the netlist's order, not by location (open items) | the same | `make scan-shift`, `make scan-order` |
| four-state run, DRC, LVS | none unknown; no marker; clean | pass; clean at every level | pass; clean at every level | `make four-state`, sign-off drc, lvs |
| CI with the second base's lock and design checks | 20 minutes | 889 s at `c318968` beside a sign-off run; 623 s at `6a430d8` on an otherwise idle machine; empty build folder and HOME | | `.ci/run` |

### Release 2.1: the first error in metal (both grades)

Each bank's `LAST_ERROR` keeps the first tag error since it was last cleared, with `VALID` (bit 31) and
`OVERFLOW` (bit 30), any write clears it, and `ID` reads 0x5F5F_0002, taken in metal on the second base:
only wires and vias change, on spare cells that release 2.0 placed. The RTL and bench patches are in
`eco/eco2/`, the spare mapping is written by `scripts/eco2_spares.py` and listed in the
[Release 2.1 spare mapping](doc/spare_mapping.rst), and the ECO's layout steps route the touched nets
alone with every other net held. `signoff/LEVEL[_1200]_eco2.toml` judge the bank and the slice. The
plan's section Release 2.1, the integration notes' section Release 2.1 and
[doc/release_2_1.rst](doc/release_2_1.rst) hold the design and the release note; the review is rows F1
to F18 of the design review. Figures are from run 27 (943 ps, commit `9a856f3`) unless named.

| target | limit | 943 ps | 833 ps | check |
|---|---|---|---|---|
| sign-off command, ECO configurations | SIGNOFF PASS at bank and slice | bank FAIL (26 passed; slack, frozen), slice FAIL (26 passed; slack, frozen, levels); discovery's 2.0 run PASS | not run: the top's ECO stage stops (no pin access at `spare_c01_ao22_0`) | `make signoff BASE=2 ECO=eco2` |
| start equal to the second base | `runs/base2_hashes.csv` | every level equal | every level equal | `scripts/release_hashes.py --strict` |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 at bank and slice | 0 at the bank (ECO stage try) | sign-off frozen, goals |
| nets rerouted | at most the touched nets | bank 38 of 38, top 7 of 7; the own wire comparison finds no other net changed | bank 40 of 40 | sign-off goals, `scripts/eco_wire_diff.py` |
| kept layers | V3 and above unchanged | **miss**: bank V3 to M6, top V3 to M5 (nets that lose a pin are routed anew; two gained-pin branches use M4) | **miss**: bank V3 to M6 | sign-off frozen |
| masks | V1, M2, V2, M3 | **miss**: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 at bank and slice | not measured | `make mask-list BASE=2` |
| function: 2.1 bench on RTL and netlists | passes | bench 15 of 15, gatesim 24 of 24 at bank and slice; the new cases fail 10 of 15 items on 1.2's RTL | bench passes on the patched RTL (lock, design, bench) | sign-off bench, gatesim |
| equivalence | `equiv` and `rtl` | pass at bank and slice | not run | sign-off equiv, rtl |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | bank 28/30, 19/20; slice 28/30, 20/20 (release 1.2's survivors); coverage pass | the same RTL | sign-off mutants, coverage |
| setup at SS, hold at SS and FF | 0 ps | **miss**: bank -315.3 ps, slice -313.5 ps, flat -343.3 ps (the clear path from `rg_req`, six spare gates); hold bank +12.5 ps, slice +8.8 ps, flat +9.2 ps | not run | sign-off slack, flat timing |
| insertion, skew | 595 ps, 100 ps | 519.0 ps, 93.3 ps at SS over 14,175 sinks (2.0's, with the 8 new flops) | not run | flat timing |
| scan chains | 600 flops, shifting | bank chain 2 grows to 569, inverting; slice 14,141 flops on 28 chains, all shift | not run | `make scan-shift` |
| spares after the ECO | used as listed, the rest as inserted | bank 22 used (c00 7, c03 4, c05 10, c06 1), 188 left, 10 of 14 clusters whole, farthest register from a whole cluster 55.5 um; top 3 used in c01, 8 of 9 whole, 41.5 um; discovery none used | mapping: bank 22, top 3 | spare check |
| hold buffers, SLVT, IR, DRC, LVS, four-state | as 2.0 | bank 3.3%, 2.6%, 0.47%; clean; pass | not run | `make shares`, sign-off |

### Release 3.0: the third base (both grades)

Release 2.1's function, the first-error log of every bank included, with the mended parking order after
a reinstall: every request to a line accepted up to 4 cycles after the response of its tracker's last
reinstall or replay is parked, whether or not it waits for its bank slot, and no request takes effect
before an older parked request of its line (interface, section A request just after a reinstall). A
discovery tracker stays open while a park that its match produced is on its way, and its window is 7
cycles. The change is in each of the 24 trackers, so every level of both grades is synthesized and laid
out afresh from the sources with the patches of `eco/eco1`, `eco/eco2` and `eco/base3`, built with
`BASE=3` into `build/base3/` and `build/1200/base3/` and judged by `signoff/LEVEL[_1200]_base3.toml`,
which include the locked limits of their name. `ID` reads 0x5F5F_0003. The plan's section Release 3.0,
the integration notes' section Release 3.0 and [doc/release_3_0.rst](doc/release_3_0.rst) hold the
design, the figures for an integrator and the release note. Figures are from run 29 (record runs from
clean checkouts of `24e1e03`) unless named.

![The 943 ps slice of the third base (make pictures BASE=3 on run 28's layouts; run 29's layouts draw it byte for byte)](doc/images/kinloss_sf_slice_base3.png)

| target | limit | 943 ps | 833 ps | check |
|---|---|---|---|---|
| sign-off command, third base's configurations | SIGNOFF PASS at every level, then release runs | PASS, PASS, PASS (27, 26 and 28 passed; recorded); release runs PASS, PASS, PASS (28, 27 and 29 passed) | PASS, PASS, PASS (27, 26 and 28 passed; recorded); release runs PASS, PASS, PASS (28, 27 and 29 passed) | `make signoff BASE=3 [GRADE=1200]`, `signoff run --release` |
| the mend: bench run discovery (cases park_evict, park_slot) | fails before, passes after | 64 errors on release 2.1's RTL; pass on 3.0's (976 responses, 36 park passes); faults planted by hand (park count one short, close without its same-edge match) fail it | the same RTL and bench | simulator (run 28), sign-off bench |
| function: 3.0's bench on every level's RTL, synthesized and final netlist | passes | bench 15 of 15, gatesim 24 of 24 at every level | bench 15 of 15, gatesim 24 of 24 at every level | sign-off bench, gatesim |
| protocol models with the mended rule | pass; the variant without it fails | messages 5,404,102 states, pipeline 2,025,100; the variant stops at the first park that reaches a closed tracker | - | `make model ECO=base3` (run 28) |
| 9-cycle bound, one request a cycle; the same with DROP_LIMIT = 0, round-robin over 16 sets a bank with 12 tags each | 1000 per 1000 cycles; measured | 1000; 1000 | 1000; 1000 | bench runs workload, drop_limit (case no_drops) |
| equivalence | `equiv` and `rtl` at every level | pass at every level (discovery `rtl`: 4,402 of 4,412 registers proved, 10 on 20,000 random cycles) | pass at every level (discovery `rtl` as at 943 ps) | sign-off equiv, rtl |
| mutants, coverage | 85% of 30, 70% of 20 in control; 90% | bank 28/30, 19/20; discovery 26/30, 19/20; slice 28/30, 19/20; two new control survivors in the park count, which change nothing at the pins (reasoned, not proved, in [doc/mutant_survivors.rst](doc/mutant_survivors.rst)); lines 100%, branches 98.6%, 98.4%, 98.6% | the same mutants, counts and survivors; the same coverage | sign-off mutants, coverage |
| setup at SS, hold at SS and FF, 5% OCV, both modes | 0 ps | bank +15.3 ps, +14.2 ps at FF; discovery +34.2 ps, +13.6 ps; top +41.5 ps, +12.5 ps; flat +16.3 ps, +30.0 ps at SS, +5.5 ps at FF (`rsp_data[43]` out) | bank +7.2 ps, +13.7 ps at FF; discovery +18.0 ps, +15.1 ps; top +26.6 ps, +18.1 ps; flat +10.8 ps, +36.2 ps at SS, +12.2 ps at FF (`reg_rdata[9]` out) | sign-off slack, flat timing |
| insertion, skew with SRAM pins, latencies against the assumptions | 595 ps, 100 ps, 20 ps | 524.4 ps, 99.2 ps at SS over 14,247 sinks (59.6 ps at FF); taps 247.3 to 256.4 ps against 260, SRAM pins 490.2 to 500.3 ps against 500 | 514.8 ps, 89.8 ps at SS (59.8 ps at FF); taps 249.1 to 252.4 ps against 260, SRAM pins 494.4 to 503.9 ps against 495 | flat timing |
| hold buffers, SLVT | under 10% of cell area; at most 28% of cells | bank 3.2%, discovery 1.6%, top 3.7%; SLVT 3.0%, 6.2%, 0% | bank 4.0%, discovery 2.3%, top 7.0%; SLVT 8.1%, 10.6%, 15.0% | `make shares` |
| static IR drop | 1% each partition, 2% top | bank 0.47%, discovery 0.17%, top 1.58% | bank 0.53%, discovery 0.16%, top 1.80% | sign-off ir |
| spare cells | a cluster within 30 um of every register | bank 14 clusters (210 cells), discovery 16 (240), top 13 (195); farthest register 18.1, 18.2 and 18.6 um | bank 14 (210), discovery 18 (270), top 11 (165); 18.3, 18.1 and 18.6 um | spare check (`make spare-report BASE=3`) |
| utilization | bank 52% to 54%, discovery 58% | 52.1%, 58.5% | 52.3%, 59.9% (routed; the die keeps the 5,453 um2 that 58% gives; release 2.0: 58.7%) | sign-off figures |
| scan chains | 600 flops, all shifting | bank 4 x 567 (inverting); discovery 7 x 552, 548 (not inverting); top 183, 183, 183, 180; all 28 shift | the same | `make scan-shift` |
| four-state run, DRC, LVS | none unknown; no marker; clean | pass; clean at every level | pass; clean at every level | `make four-state`, sign-off drc, lvs |
| hand-off set | every file present and checked | every file of every level present and checked; the 12 stand-alone constraint sets read back alike; flat timing, shares and spare lists pass | the same at 833 ps | `make handoff BASE=3 [GRADE=1200]` |
| CI with the third base's lock, design and bench checks | 20 minutes | 450 s at `742cd5c` (`.ci/run` from a clean checkout, empty build folder and HOME, machine otherwise idle) | | `.ci/run` |

### Open items and known weaknesses

- Releases 1.0 to 2.1 carry the parking fault that release 3.0 mends: a request parked around a
  tracker's close can be overtaken by a younger request of its line, so an evict followed by a read of
  the line from one cluster, accepted 3 or 4 cycles after a reinstall's or replay's response, can lose
  that cluster from the entry and leave its copy stale; a request accepted 4 cycles after the response
  that waits for its bank slot is not parked. Their RTL, benches and layouts stay as released; release
  3.0 is the one to integrate.
- Release 3.0, 943 ps: flat skew is 99.2 ps at SS against the 100 ps limit (release 2.0: 93.3 ps). The
  earliest sink is `u_bank3`'s tag SRAM clock pin and the latest a discovery tracker flop, at 524.4 ps
  of insertion (2.0: 519.0 ps); discovery now clocks 72 more flops. Inside the limit with 0.8 ps to
  spare; the cause inside discovery's tree was not traced, and a later base should bring its deepest
  leaves in.
- Release 3.0, 943 ps: flat hold at FF is +5.5 ps (release 2.0: +9.2 ps), on the `rsp_data` outputs
  (`u_response_merge.rsp_data[43]`, clock at 253.5 ps, against the output budget's reference register,
  `u_bank3`'s `rg_rdata[16]`, at 304.7 ps). Inside the limit.
- Release 3.0: two control mutants in the new park count survive (tracker 23's count without its
  reset, tracker 3's count loaded with 7). Both change nothing at the pins, for the reasons in
  doc/mutant_survivors.rst; the sign-off command did not prove them equivalent. Hand faults on the
  count's lower bound and on the close's match term fail the bench.
- Release 2.1 is not signed off (run 27). The clear path misses setup at SS by 315 ps: it starts at the
  register port's access strobe after `rg_req` has spent 60% of the period, and passes six x1 spare
  gates before the fields' hold term. The mapping must take the clear off that input path, which spares
  and routing alone have not done yet (one attempt, the plan's mapping). The ECO changes V3 and above,
  because nets that lose a pin are routed anew; keeping their upper wiring was tried once and the router
  rerouted them anyway. The 833 ps top's ECO does not route, and no 833 ps 2.1 sign-off run exists.
  Release runs, the 2.1 hand-off, the clean rebuild of releases 1.0 to 2.0 from the final commit and CI
  with the 2.1 checks were not run. Each miss stands in `signoff/pending`. Release 3.0 carries 2.1's change in its base
  layers; 2.1's metal ECO steps stay in the tree outside the build and CI, and run at commit `6e4eacd`.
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
- The grade's discovery drops 0.67% at VDD (release 0.12%), inside the 1% limit. Cause (run 21): the
  grade's clock root has two BUFx12f pad buffers side by side in the top row under the clock pin, and
  the M5 VDD strap under that pin stops 0.16 um short of the top row's rail to keep clear of the pin
  shapes, so that rail is fed from the straps 5 um and 16 um away. The next base spin should keep the
  root's pad buffers out of the top row (a placement blockage one row deep under the pin edge), or carry
  that strap up to the rail between the pins. Release 1.2 leaves discovery untouched; release 2.0 keeps
  that row free and drops 0.18% at VDD (run 26).
- The grade's top spends 8.9% of its cell area on hold buffers (under the 10% limit; release 3.8%),
  after its hold margin went from 15 to 25 ps. The paths from the slice's input pins (`scan_in`,
  `scan_en`, the register port and the request inputs) set the gap between the flow's estimate and
  sign-off, since the estimate gives the long wires from the edge pins more capacitance than extraction
  finds (integration notes, section Hold estimate against extraction). No change was made in 1.1;
  release 2.0 sets the margin by path class, and its top's hold buffers take 7.1% (run 26).
- Release 1.2, tool: sign-off's `frozen` check stops with "frozen.start is the final layout itself" on
  the ECO's discovery and top, whose final DEFs are byte for byte the release's as the ECO requires, and
  `goals` then has no `cells_added` or `nets_rerouted` to judge. These are the 'tool:' rows in
  `signoff/pending`. The own checks that stand in: the ECO stage's SHA-256 comparison of each level's
  final DEF and GDS with the release's (`scripts/release_hashes.py`), and for the top's GDS, which is
  streamed again with the ECO'd bank merged in, `scripts/top_gds_unchanged.py` (the top cell's shapes
  and instances and discovery equal the release's; only `sf_bank` differs).
- Release 1.2: the ECO's router moved 191 (833 ps) and 209 (943 ps) of the bank's internal nets
  aside besides the touched nets, so the target of routing the touched nets alone is not met;
  `nets_rerouted` counts them (248 at 833 ps). Port and clock nets are held and keep their wires, and
  the bank's pin shapes are the release's. Three attempts missed it: the stage as committed (port and
  clock nets held; the best figure), holding every net near the touched nets (run 22), and holding every
  net away from the touched nets' global routes (run 24: 124 marks left, then 42 with the edge band held
  too); the last two left the router unable to close. What limits it
  is that a held net stands only as an obstruction without a net, which the router marks against the
  net's own pins and mends by moving the free nets nearest it.
- Release 1.2: flat hold at FF at 943 ps is +9.1 ps (release +12.2 ps), on the same top path
  (`u_response_merge.rsp_data[36]` to the `rsp_data[36]` port). Traced in run 24: the data path is the
  release's, delay for delay; the output budget's reference register, which flat timing picks at the
  mean clock arrival of all 14,167 sinks, moved from one discovery register to another 3.1 ps later,
  since the twelve new flops of the four banks moved the mean. Inside the limit.
- Release 1.2: the bank's margins on the new read path are smaller than the release's: at 943 ps setup
  +12.3 ps (release +29.7 ps) and hold at FF +9.5 ps (+14.1 ps), from `rg_addr[5]` to `rg_rdata[1:2]`;
  at 833 ps setup +10.1 ps (+18.4 ps). Both are inside the limits.
- Release 1.2: the new flops change the polarity of one scan chain in each grade (chain 3 at 943 ps
  now straight, chain 2 at 833 ps inverted), and a few of the bank's Liberty arcs beyond the register
  port move where the router moved nets (integration notes, section Release 1.2, the drop limit).
- Release 1.2: no mutant of the sign-off command's draws falls in the drop-limit logic; hand-planted
  faults in that logic, run with the simulator outside the command, were all caught (doc/mutant_survivors.rst).
  The bench case limit_forwarding checks both forwarding distances since run 24 (it had stopped at the
  first). Throughput with DROP_LIMIT = 0 is 999 per 1000 cycles on round-robin traffic over 16 sets a
  bank with 12 tags each (tracker credit, answers 2 to 12 cycles late).
- Release 1.2: CI took 791 s with the ECO's source checks on a lightly loaded machine, and 1,291 s
  under a whole sign-off run; the 20-minute target holds only while CI does not share the machine.
- The grade's slice counts its partitions' power as measured on their routed layouts in run 17 (39.0 and
  3.5 mW); the clean build's own partition runs measured 39.04 and 3.46 mW on the same layouts (run 19).
- Four mutants survive at discovery and two at the bank and the slice in the release (the grade's runs:
  the same mutants, one for one); each is listed with its reason in doc/mutant_survivors.rst. One discovery survivor shows
  that bit 0 of the matched tracker number is never read.
- The partitions' tap assumptions (260 ps at SS) were kept in both grades; the taps land 3 to 11 ps under
  them by design.
- The mesh stop must deliver snoops to each cluster in issue order (doc/plan.rst).
- Release 2.0, 943 ps: discovery drops 0.20% at VDD (release 0.13%), its worst point a clock leaf buffer
  inside the die, not under the pin edge; discovery's setup is +21.3 ps (releases +29.6 ps) on `rst_n`
  into `u_registers.request`, traced to hold buffers that repair put on a stretch shared with the
  `rg_req` input's hold path (runs/26, section Discovery's setup traced; at 833 ps one hold buffer on
  `snoop_ready`'s path gives +8.5 ps against 1.1's +13.9 ps); the top's own hold at FF is +8.8 ps (release
  +10.3 ps) and flat hold at FF +9.2 ps (release 1.2 +9.1 ps) on the `rsp_data` output class. All inside
  the limits.
- Release 2.0, 943 ps: the bank's utilization is 51.9%, under the plan's 52% to 54% (a reported figure):
  repair added 790 hold buffers against the release's 1,585, which the spares' 22.9 um2 do not make up.
  The fall is the chains' order (next item): 16 hold buffers serve scan inputs alone, against 648.
- Release 1.1 and release 2.0 (both grades), and every top: the scan chains run in the netlist's order,
  not by location as the stitch hooks intend. The hooks run after the flow's first global placement,
  which the flow skips when the pins are placed with the floorplan (from the release pin file, and at
  every top), so they find every flop unplaced and keep the database's order; only release 1.0's
  partitions were stitched by location. The chains meet every target and shift through the routed slice;
  they keep to whole registers and so to one clock gate (943 ps bank: 24 of 2,262 links cross clock
  gates, release 1.0 1,178), which cuts hold buffers on scan inputs (648 to 16; discovery 1,301 to 91), at
  16% more scan wire in the bank and 47% in discovery. Found in run 26 (`make scan-order`, section Scan
  chains' order); the hooks were left as they are, since changing them changes the layouts of releases
  1.1 and 2.0. A later base should stitch after a placement that has run.
- Release 2.0: the spares of the top stand beside its few groups of registers, so the fourth-nearest
  cluster lies up to 114.8 um (943 ps) and 85.8 um (833 ps) from a top register, against about 50 um in
  the partitions; in the 943 ps bank 7 of 210 spare cells were legalized into the soft strips beside the
  SRAM pins. A change replicated in discovery's 24 trackers or 32 hold entries is not a spare-cell ECO.
- Release 2.0: every bank chain now inverts (releases: one chain in four), and every view of every level
  changes (integration notes, section Release 2.0): test patterns and timing views must be taken from
  the second base, and the abstracts' pin ports carry routed stubs of other lengths at the same pins.
- Release 2.0: the unread logic that the mutant notes show (tracker number bit 0 on park notices, stored
  op bits 1 and 2, the bank's `served`) stays, as the second base keeps release 1.2's RTL; it is left for
  a later RTL revision.
- Release 2.0: the releases' layouts were rebuilt and compared with the recorded hashes from clean
  checkouts at `fce16e9` and at `7a49352`; the later commits change documents alone.

## Releases

Release 1.0 is the hand-off described in [doc/release.rst](doc/release.rst): the design files of commit
`960451c`, rebuilt from a clean checkout and judged in run 14, and passed by the release runs of run 15.
Release 1.1 ([doc/release_1_1.rst](doc/release_1_1.rst)) adds the 1.2 GHz grade and keeps the 943 ps design
buildable and signed off beside it (run 18). Release 1.2 ([doc/release_1_2.rst](doc/release_1_2.rst)) adds
the DROP_LIMIT register to both grades as an ECO on their signed-off banks. Release 2.0
([doc/release_2_0.rst](doc/release_2_0.rst)) is the second base: 1.2's function laid out afresh with spare
cells (`make signoff BASE=2`, `make handoff BASE=2`, with `GRADE=1200` for the grade). Release 2.1
([doc/release_2_1.rst](doc/release_2_1.rst)) takes the first error log in metal on the second base and is
not signed off. Release 3.0 ([doc/release_3_0.rst](doc/release_3_0.rst)) is the third base: 2.1's function
with the mended parking order, laid out afresh (`make signoff BASE=3`, `make handoff BASE=3`). `make handoff` (or `make handoff GRADE=1200`) writes each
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
| `make signoff ECO=eco1` | release 1.2: the grade's release rebuilt and checked against its hashes, the drop-limit ECO taken on its bank, and the ECO's configurations and own checks run on the ECO's overlay `build[/1200]/eco1/` |
| `make signoff BASE=2` | release 2.0, the second base of the grade, into `build[/1200]/base2/` |
| `make signoff BASE=3` | release 3.0, the third base: every level from the sources with the patches of `eco/eco1`, `eco/eco2` and `eco/base3`, into `build[/1200]/base3/`, the sign-off command on `signoff/LEVEL[_1200]_base3.toml` and every own check (`make handoff BASE=3` writes its hand-off set) |
| release 2.1 at commit `6e4eacd` | `make signoff BASE=2 ECO=eco2` and `make eco2 BASE=2` (with `make eco2-map`, `make eco2-layout`, `make mask-list`) take the metal-only ECO on the second base; the third base carries its change in its base layers, so these steps and their scripts (`tools/eco2*.mk`, `flow/common/eco_metal*.tcl`, `scripts/eco2_*.py`, `scripts/eco_splice.py`, `scripts/eco_wire_diff.py`, `scripts/mask_diff.py`) stay in the tree outside the build and CI, and run at that commit |
| `make eco ECO=eco1` | the ECO alone, on a grade's built release (`make eco-picture ECO=eco1` draws its corner) |
| `make handoff` | the hand-off set of every level under `build/handoff/` (`GRADE=1200`: `build/1200/handoff/`; `ECO=eco1`: the ECO'd set under `build[/1200]/eco1/handoff/`), from the routed layouts, laying out nothing whose inputs are unchanged |
| `make path-classes LEVEL=... CLASSES_STAGE=...` | the worst setup path of each class (ports by class, register to register, SRAM in and out, clock-gate enables) of a saved stage |
| `make release-pins` | the release's partition pin positions for the grade, from a 943 ps build's placed layouts |
| `make hold-classes LEVEL=...` | a routed level's hold buffers by path class and corner |
| `make pictures` | the layout pictures in `doc/images` from the routed levels |
| `make model` | the two protocol models (outside CI; needs the `rumur` package); `make model ECO=base3` checks release 3.0's, with the park rule and its must-fail variant |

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
| `scripts/` | floorplan check, flat timing, scan shift, four-state run, shares, layout picture, layout hashes, spare report and pictures, view comparison, scan order |
| `signoff/` | sign-off configuration of every level and grade, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `eco/` | the patches of the RTL, the bench and the protocol models of release 1.2 (`eco1`), release 2.1 (`eco2`) and the third base (`base3`), applied in that order to copies under `build/ECO/src` |
| `runs/` | the table of runs, a record of each run that decided something, the record figures, the released layouts' hashes and the second and third bases' |
| `doc/` | specification, interface, integration notes, review record, protocol models, release notes (1.0, 1.1, 1.2, 2.0, 2.1, 3.0) |
| `tools/` | tool includes, synthesis script, equivalence job and tool notes |

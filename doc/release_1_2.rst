Release 1.2
===========

Kinloss-SF 1.2 adds a per-bank DROP_LIMIT register to both grades, 943 ps and 833 ps. It is a late
functional change, taken as an ECO on each grade's signed-off bank: the closed floorplan, clock trees,
timing and views of releases 1.0 and 1.1 stay as they are except where the change touches them.
Discovery and the top keep their signed-off layouts byte for byte.

The change
----------

The release lets a set hold up to 7 silent drops, the stash counter's ceiling. Each outstanding drop
turns every miss in its set into a discovery broadcast over the mesh, while each drop saves a
back-invalidation, and which costs more depends on the system. Release 1.2 lets software set the ceiling
per bank, down to no silent drops at all.

* DROP_LIMIT at offset 0x20 of units 1 to 4 (the banks): RW, bits 2:0, reset value 7. Bits 31:3 read 0
  and ignore writes.
* A victim held by exactly one cluster is dropped silently, and its set's counter counts up, only while
  the counter is below DROP_LIMIT. At or above it the victim is back-invalidated, as a shared victim is,
  and SATURATIONS counts it. DROP_LIMIT = 7 is the behaviour of releases 1.0 and 1.1, exactly, and 0
  turns silent eviction off in that bank.
* Lowering the limit lowers no counter: a set above it keeps discovering on its misses until reinstalls
  count it down. Register writes and requests stay unordered; the edges at which a write takes effect
  are in the interface document, section Drop limit.
* Back-invalidations hold trackers until answered, so a low limit can hold ``req_ready`` low through the
  tracker credit (interface document, sections Drop limit and Credits).

The register, victim rules and SATURATIONS are in the interface document (sections Register port and
Drop limit), and the ECO plan, with the count of cells it may add, in the plan (section Release 1.2, the
drop limit). The review of the change and the plan, held before it was implemented, is in the design
review record (rows E1 to E10).

How it is built
---------------

``rtl/``, ``tb/`` and the release flows are unchanged, so ``make signoff`` and ``make signoff
GRADE=1200`` still rebuild and judge releases 1.0 and 1.1. The RTL, bench and protocol-model changes are
patches under ``eco/eco1/``, applied to copies under ``build/eco1/src``. With ``ECO=eco1`` the build
then:

1. rebuilds the grade's release and compares each level's final DEF and GDS with the release's hashes
   (``runs/release_hashes.csv``), saying plainly which level differs;
2. synthesizes the patched bank as the release was synthesized;
3. queries the signed-off bank's netlist for the nets that the change needs (by function, never by
   coordinates), writes the edits and checks the patched netlist register by register against the
   patched synthesis in simulation;
4. makes the edits on the routed database, places the new cells in free sites beside their nets with
   every start cell locked, hangs the new flops on existing clock leaves and threads them into a scan
   chain, and repairs hold on the touched pins;
5. routes the touched nets inside the frozen top's context: the top's wires over the bank stand as
   obstructions, every port and clock net is held out of the router's view, and a new input taken beside
   the pins moves past the port's edge buffers (run 22); then writes the GDS and views;
6. judges the ECO's configurations (``signoff/LEVEL_eco1.toml``, ``signoff/LEVEL_1200_eco1.toml``),
   whose ``[frozen]`` tables hold each level against its start database, and runs the project's own
   checks on the ECO's overlay (``build/eco1``, ``build/1200/eco1``).

Verdicts
--------

Run 24 judged each grade's ECO'd design with ``make signoff ECO=eco1 [GRADE=1200]
SIGNOFF_FLAGS=--release``, each from a clean checkout with an empty build folder (commits ``aae1336`` and
``0841d40``), and gave run 23's verdicts and figures exactly:

======================  ==========================================================================
level                   verdict
======================  ==========================================================================
sf_bank_1200_eco1       SIGNOFF PASS, 29 passed, release bars, record within 2% of run 22
sf_discovery_1200_eco1  26 passed; ``frozen`` and its ``goals`` stop on a layout equal to its start
                        (pending, 'tool:'); every other check passed
sf_slice_1200_eco1      27 passed; fails under the release bars only on the 'tool:' rows (run 23's
                        first run had found the released bank in the slice's GDS, which the ECO stage
                        now streams again with the ECO'd bank)
sf_bank_eco1            SIGNOFF PASS, 29 passed, release bars, record within 2% of run 22
sf_discovery_eco1       26 passed; under the release bars the open 'tool:' rows (``frozen`` and its
                        ``goals``) fail it; every other check passed
sf_slice_eco1           27 passed; fails under the release bars only on the 'tool:' rows (``frozen``,
                        its ``goals``, and ``levels``, which reads discovery's run); LVS and DRC pass
======================  ==========================================================================

The figures, with the run that gave each, are in the README (section Release 1.2) and in runs 22 to 24.

What stays open
---------------

* Sign-off's ``frozen`` check stops on a level whose layout equals its start, which is what release 1.2
  requires of discovery and the top: 'tool:' rows in ``signoff/pending``, with the ECO stage's hash
  comparison and ``scripts/top_gds_unchanged.py`` standing in.
* The router moved some of the bank's internal nets aside (209 at 943 ps, 192 at 833 ps) besides the
  touched nets; port and clock nets were held and keep their wires. Holding more nets left the router
  unable to close (runs 22 and 24), so routing the touched nets alone stays open.
* Flat hold at FF at 943 ps is +9.1 ps against the release's +12.2 ps on the same path; the data path is
  the release's, and the output budget's reference register, picked at the mean clock arrival, moved
  3.1 ps later with the twelve new flops (run 24).
* The bank's margins on the new read path are smaller than the release's (943 ps: setup +12.3 ps,
  hold +9.5 ps at FF; 833 ps: setup +10.1 ps), inside the limits.
* One scan chain of each grade changes polarity (integration notes, section Release 1.2, the drop limit).
* Throughput with DROP_LIMIT = 0 in every bank is 999 per 1000 cycles on round-robin traffic over 16
  sets a bank with 12 tags each (bench run drop_limit, case no_drops), held back by the tracker credit
  with answers 2 to 12 cycles late.
* The README's list of open items has the rest, with their causes.

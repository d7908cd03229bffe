Release 2.0
===========

Kinloss-SF 2.0 is the second base of both grades, 943 ps and 833 ps. It has release 1.2's function
exactly, the per-bank DROP_LIMIT register included, synthesized and laid out afresh at every level
instead of patched into the signed-off bank, and it carries spare cells at every level, so that the
changes that come after tape-out can be taken in metal alone. It also takes the layout fixes that the
reviews of releases 1.1 and 1.2 left for the next base spin.

What stays
----------

* The function, the registers and the ports are release 1.2's (interface document). The sources are
  ``rtl/`` with the drop-limit RTL patch and ``tb/`` with its bench patch, applied to copies in the build
  folder as for release 1.2, and the bench is the one that release 1.2 was judged with.
* Outlines, pins (positions, layers, sizes and order), port budgets, the partitions' clock-tap assumptions
  and the 600-flop chain limit are the releases'. Each grade keeps its constraints and limits.
* Releases 1.0, 1.1 and 1.2 still build from the same checkout with their commands unchanged, and give
  the same layouts (run 26).

What changes
------------

* Spare cells at every level: clusters of 14 cells (a scan flop, one inverter, three NAND2, three NOR2,
  two AO22, one XOR2 and three buffers) with a tie cell of their own, every input tied low and every
  output open, named ``spare_cNN_KIND_I``. Every register lies within 30 um of a cluster. The plan
  (section Release 2.0, the second base) gives the mix and its reasoning, and the integration notes
  (section Release 2.0, the second base) the figures, the spare lists and how an ECO uses them.
* Discovery keeps its top row, under the pin edge, free of cells in both grades, so that the clock
  root's pad buffers stand on rails that the grid's straps reach.
* The 833 ps top repairs hold with 15 ps in hand and sets more by path class: the inputs 15 + 12 ps,
  ``scan_in`` 15 + 20 ps, the outputs 15 + 40 ps, and the top's stitched scan inputs 22 ps. The
  release repaired with 25 ps everywhere.
* Discovery at 833 ps repairs hold with 18 ps in hand (release 15 ps).
* In shift, ``rst_n`` reaches the partitions' reset flops through the synchronizer's test-mode bypass.
  Repair now holds that path as an input, in both grades.
* Scan chains are stitched afresh, with the drop limit's flops among the others. Their lengths and
  polarity are in the integration notes (section Release 2.0, the second base).
* Every view of every level changes, since every level is laid out afresh: the abstracts keep their
  pins and change their obstructions, and the Liberty arcs move.

How it is built
---------------

``make signoff BASE=2`` and ``make signoff BASE=2 GRADE=1200`` build every level from the patched
sources in a build folder of its own (``build/base2``, ``build/1200/base2``), with the second base's
flow settings (``flow/LEVEL/base2.mk``), run the sign-off command on the second base's configurations
(``signoff/LEVEL_base2.toml``, ``signoff/LEVEL_1200_base2.toml``) and the project's own checks, among
them the spare check of every level. ``make handoff BASE=2 [GRADE=1200]`` writes the hand-off views with
each level's spare list.

Verdicts
--------

Run 26 built each grade with one ``make signoff BASE=2 [GRADE=1200]`` from a clean checkout with an
empty build folder, which records the second base's figures (``runs/signoff.csv``). The release runs,
which compare with that record under the release bars, gave SIGNOFF PASS at every level of both grades
(run 26, section Release runs), so release 2.0 is signed off.

=========================  ==============================  ====================================
level                      run 26, record run              run 26, release run (``--release``)
=========================  ==============================  ====================================
sf_bank_base2              SIGNOFF PASS, 27 passed         SIGNOFF PASS, 28 passed
sf_discovery_base2         SIGNOFF PASS, 26 passed         SIGNOFF PASS, 27 passed
sf_slice_base2             SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
sf_bank_1200_base2         SIGNOFF PASS, 27 passed         SIGNOFF PASS, 28 passed
sf_discovery_1200_base2    SIGNOFF PASS, 26 passed         SIGNOFF PASS, 27 passed
sf_slice_1200_base2        SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
=========================  ==============================  ====================================

The slices' ``levels`` check reads the second base's partition runs of its grade. A release run adds the
``record`` check, which compares every figure with the record.

The project's own checks passed on both grades: flat timing in all four mode and corner runs, scan shift
through all 28 chains, shares, the four-state run and the spare check at every level. The releases'
layouts of both grades were rebuilt from clean checkouts (at ``fce16e9`` and at ``7a49352``) and equal the
recorded release hashes.

Figures that move
-----------------

Against release 1.2's record (and 1.1's for the 833 ps grade), the second base's figures move as below.
Each level is a new layout, so most figures move a little; these are the ones that move beyond a few ps
or a few percent.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Figure
     - Release
     - 2.0
     - Why
   * - bank setup at SS, 943 ps
     - +12.3 ps (1.2)
     - +23.3 ps
     - The drop limit's read path is synthesized with the rest instead of patched in behind the old
       multiplexer; its own endpoints read +23.5 ps and up.
   * - bank hold at FF, 943 ps; 833 ps
     - +9.5 ps (1.2); +10.0 ps (1.1)
     - +13.0 ps; +14.7 ps
     - No ECO path from the register port with a minimum input delay of 0, and new placement.
   * - bank setup at SS, 833 ps
     - +10.1 ps (1.2)
     - +19.9 ps
     - As at 943 ps.
   * - discovery setup at SS, 943 ps
     - +29.6 ps
     - +21.3 ps
     - ``rst_n`` into ``u_registers.request``: hold buffers that serve the ``rg_req`` input's hold path
       into the same flop (+33.6 ps at FF, release +25.0 ps) and a second rebuffer in the path (run 26,
       section Discovery's setup traced).
   * - discovery setup at SS, 833 ps
     - +13.9 ps (1.1)
     - +8.5 ps
     - ``snoop_ready`` into ``u_snoop.count[1]``, the grade's tightest port path (integration notes,
       section The 1.2 GHz grade): one hold buffer (38.2 ps) for the port's own hold path into that
       flop, which the 3 ps larger hold margin asked for; the input buffer a row further in costs under
       1 ps (run 26, section Discovery's setup traced).
   * - top setup at SS, 833 ps
     - +37.0 ps (1.1)
     - +31.1 ps
     - ``snoop_ready`` into discovery, the same path as discovery's own above.
   * - bank hold buffers, 943 ps
     - 6.3% (1,585)
     - 3.3% (790)
     - The chains run in the netlist's order, within one clock gate's flops, so 16 hold buffers
       serve scan inputs alone against 648 (run 26, section Scan chains' order). With them the bank's
       utilization falls from 52.3% to 51.9%, under the plan's 52% to 54%, a reported figure.
   * - top hold buffers, 833 ps
     - 8.9%
     - 7.1%
     - Hold margin by path class in place of 25 ps everywhere.
   * - discovery IR at VDD, 833 ps; 943 ps
     - 0.67% (1.1); 0.13%
     - 0.18%; 0.20%
     - The top row under the pin edge is kept free, so the clock root's pad buffers stand on fed rails.
       At 943 ps the worst point is a clock leaf buffer inside the die.
   * - slice hold at FF, 943 ps (top alone; flat)
     - +10.3 ps; +9.1 ps (1.2)
     - +8.8 ps; +9.2 ps
     - The ``req_data`` inputs and ``rsp_data`` outputs at the edge, repaired at 15 ps as in the
       release.
   * - scan chains
     - one chain in four of each bank inverting
     - every bank chain inverting
     - Chains of 567 flops, with the drop limit's three flops in each bank.
   * - spare cells
     - none
     - 1.15% to 1.73% of each level's cell area
     - Release 2.0's purpose.


Open items
----------

* The figures in the open items of the README that concern release 2.0: the top's spares reach
  further than the partitions' for a change of release 1.2's size, a change replicated in discovery's
  trackers is not a spare-cell ECO, and the unread logic of the mutant notes stays for a later RTL
  revision.
* The scan chains of every level run in the netlist's order, as in release 1.1's partitions and
  every top, not by location as the stitch hooks intend: the flow skips the placement that the hooks
  follow when the pins are placed with the floorplan. The chains meet every target; the hooks were not
  changed, which would change the layouts (README, open items).
* Release 1.2's 'tool:' rows stay as they were; the sign-off command at 1.6d still stops on them.


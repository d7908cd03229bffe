Run 26: release 2.0 from clean checkouts, and the releases rebuilt
==================================================================

Each grade's ``make signoff BASE=2 [GRADE=1200] SIGNOFF_THREADS=... THREADS=8 TOP_THREADS=8`` was started
from a clean checkout with an empty build folder, the 943 ps grade first and the 833 ps grade after it, one
whole sign-off at a time. With the Makefile's default ``SIGNOFF_FLAGS=--record`` these runs write the
second base's record into ``runs/signoff.csv``. The release runs (``--release``), which compare with that
record, followed on the same build folders (section Release runs). Runs in a scratch checkout find no locked limits beside it, so
``lock`` reads N/A there; ``signoff lock`` in the repository passes.

The 943 ps grade
----------------

Commit ``fce16e9``, 22:28 to 00:22 UTC (114 minutes: 10 building every level, the rest in the sign-off
command and the own checks; the slice's DRC took 47 minutes)::

   SIGNOFF PASS sf_bank_base2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_discovery_base2: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_base2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT PASS func slow / func fast / shift slow / shift fast
   SCAN SHIFT PASS (bank 2,266 flops on 4 chains; discovery 4,340 on 8; slice 14,133 on 28)
   FOUR STATE PASS
   pass: every cluster as inserted, every register within 30.0 um of one   (sf_bank, sf_discovery, sf_slice)

Report excerpts of the three runs are in ``26_excerpts/``. The worst paths:

.. list-table:: Worst setup at SS and hold at FF, 943 ps (func; shift has the same hold paths)
   :header-rows: 1
   :widths: 14 14 36 14 22

   * - Level
     - Setup
     - Path
     - Hold at FF
     - Path
   * - ``sf_bank``
     - +23.3 ps
     - ``rg_addr[4]`` to ``u_regs.rg_rdata[23]``
     - +13.0 ps
     - ``scan_in[3]`` to ``u_update.cpy_way_code[69]``
   * - ``sf_discovery``
     - +21.3 ps
     - ``rst_n`` to ``u_registers.request``
     - +14.6 ps
     - ``u_registers.rg_rdata[26]`` to ``[25]`` (scan)
   * - ``sf_slice``
     - +38.5 ps
     - ``snoop_ready`` into ``u_discovery``
     - +8.8 ps
     - ``req_data[36]`` to ``u_ingress.new_line[31]``
   * - flat
     - +19.1 ps
     - inside discovery, ``u_tracker.busy[1]`` to ``free_trackers[3]``
     - +9.2 ps
     - ``u_response_merge.rsp_data[26]`` to the ``rsp_data[26]`` port

Flat timing: insertion 519.0 ps (SS) and 306.7 ps (FF), skew 93.3 ps and 59.5 ps over 14,167 sinks, the
release's count with the drop limit's 12 flops; taps and SRAM pins within 12.8 ps of their assumptions
(``u_bank2``'s tap at SS).

The drop limit's read path in the bank (``make endpoint-slack BASE=2 LEVEL=sf_bank``, into
``u_regs.rg_rdata[2:0]``): setup at SS +23.5, +24.3 and +24.1 ps from ``rg_addr[4]``, hold at FF +23.9,
+24.8 and +25.3 ps from ``rg_addr[6]``.

The 833 ps grade
----------------

Commit ``c318968`` (the flow's files as at ``fce16e9``; the commits between add report targets and
documents), started when the 943 ps run's sign-off runs had ended, 00:22 to 01:44 UTC (82 minutes)::

   SIGNOFF PASS sf_bank_1200_base2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_discovery_1200_base2: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_1200_base2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FLAT PASS func slow / func fast / shift slow / shift fast
   SCAN SHIFT PASS (bank 2,266 flops on 4 chains; discovery 4,340 on 8; slice 14,133 on 28)
   FOUR STATE PASS
   pass: every cluster as inserted, every register within 30.0 um of one   (sf_bank, sf_discovery, sf_slice)

.. list-table:: Worst setup at SS and hold at FF, 833 ps (func)
   :header-rows: 1
   :widths: 14 14 36 14 22

   * - Level
     - Setup
     - Path
     - Hold at FF
     - Path
   * - ``sf_bank``
     - +19.9 ps
     - ``rg_addr[3]`` to ``u_regs.rg_rdata[29]``
     - +14.7 ps
     - ``u_update.rs_holders[6]`` to ``[7]`` (scan)
   * - ``sf_discovery``
     - +8.5 ps
     - ``snoop_ready`` to ``u_snoop.count[1]``
     - +15.9 ps
     - ``u_registers.event_seen[0]`` to ``counter[9]``
   * - ``sf_slice``
     - +31.1 ps
     - ``snoop_ready`` into ``u_discovery``
     - +15.3 ps
     - ``u_register_port.wdata_q[5]`` to ``rg_wdata[5]``
   * - flat
     - +15.9 ps
     - inside discovery, ``u_hold.entry_free[1]`` to ``free_holds[4]``
     - +14.9 ps
     - inside ``u_bank2``, ``u_update.rs_holders[6]`` to ``[7]``

Flat timing: insertion 520.4 ps (SS) and 308.2 ps (FF), skew 92.8 ps and 62.2 ps over 14,167 sinks; taps
and SRAM pins within 14.2 ps of their assumptions (``u_bank3``'s SRAM pins at FF). The drop limit's read
path: setup at SS +21.7, +21.0 and +20.5 ps into ``rg_rdata[2:0]``, hold at FF +20.6, +21.5 and +29.4 ps.

Discovery drops 0.18% at VDD (release 1.1: 0.67%), its worst point a clock leaf buffer at (25.5, 69.4) um,
below the kept row. The clock root's pad buffers and the ``snoop_ready`` input buffer now stand one row
further in (the input buffer at y = 73.17 um, in release 1.1 at 73.44 um, the top row). The top's hold
buffers take 7.1% of its cell area (release 1.1: 8.9%): 612 from repair and 182 from the scan-input class
(122 after the tree, 60 at global route).

``make handoff BASE=2`` and ``make handoff BASE=2 GRADE=1200`` were run on the two build folders after
their builds: every stage up to date (nothing laid out again), flat timing passing, every stand-alone
SDC read back alike, and the spare lists written (943 ps: 210, 225 and 135 cells; 833 ps: 210, 255 and
135).


Release runs
------------

After the record was committed (commit ``1414284``), the 943 ps checkout was brought to that commit, with
its build folder as run 26 left it, and ``signoff run signoff/LEVEL_base2.toml --release -j 14`` was run
for the bank and discovery, one after the other::

   SIGNOFF PASS sf_bank_base2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_discovery_base2: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The slice followed at commit ``cfe23cb`` (02:55 to 03:33 UTC; during it the checkout moved to
``59a51d7``, which adds a Makefile target and a report script that the sign-off command does not read),
and then, in the 833 ps checkout brought from ``c318968`` to ``59a51d7`` with its build folder as run 26
left it, the three 833 ps levels (03:33 to 04:41 UTC), one at a time::

   SIGNOFF PASS sf_slice_base2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS sf_bank_1200_base2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_discovery_1200_base2: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice_1200_base2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every recorded figure was measured again within the record check's bounds (excerpts in
``26_excerpts/*_release.txt``).

The releases rebuilt
--------------------

From a clean checkout at ``fce16e9`` with an empty build folder, every level of both releases was built
with the releases' own targets (``make final views LEVEL=...`` for each partition and the top's stages
from ``top-synth`` to ``top-finish``, ``GRADE=`` empty and ``1200``, eight threads) and compared with the
recorded release hashes::

   python3 scripts/release_hashes.py --build build --grade '' --record runs/release_hashes.csv
   start: every level is the release of grade 943
   python3 scripts/release_hashes.py --build build/1200 --grade 1200 --record runs/release_hashes.csv
   start: every level is the release of grade 1200

Every final DEF and GDS of releases 1.0 and 1.1 (and so the start databases of release 1.2's ECO) is
byte for byte the recorded release's.

The same was done again from a clean checkout at ``7a49352``, after the scan hooks' comments changed
(files that every flow's placement stage reads), with the same commands and thread counts (04:41 to
04:59 UTC)::

   start: every level is the release of grade 943
   start: every level is the release of grade 1200

In the same checkout the second base of both grades was built again (``make eco-sources ECO=eco1 BASE=2``,
``make final views LEVEL=... BASE=2 THREADS=8`` for each partition and the top's stages with
``TOP_THREADS=8``, ``GRADE=`` empty and ``1200``, 05:02 to 05:19 UTC). Its layouts are the ones judged
above: ``runs/base2_hashes.csv`` holds the SHA-256 of each level's final DEF and GDS (dates in the GDS
cleared) of run 26's build folders, written by ``scripts/release_hashes.py --write --record
runs/base2_hashes.csv`` on each grade's ``build[/1200]/base2``, and the new build compares equal to it::

   python3 scripts/release_hashes.py --build build/base2 --grade '' --record runs/base2_hashes.csv
   start: every level is the release of grade 943
   python3 scripts/release_hashes.py --build build/1200/base2 --grade 1200 --record runs/base2_hashes.csv
   start: every level is the release of grade 1200

("the release" in the script's words is the recorded layout; a release build compared with the same
file reads "6 of 6 files differ".) The commits after ``7a49352`` change documents and that record alone.

Discovery's setup traced
------------------------

After the record, discovery's worst setup paths of both grades were compared stage by stage with the
releases' (``make endpoint-slack`` with ``ENDPOINT_REGEXP`` naming the endpoint, one thread, at commit
``cfe23cb``, on run 26's routed layouts and on the releases' rebuilt ones; this report's extraction reads
0.5 ps under the sign-off command's). Both losses come from hold buffers that repair put on a stretch that
the setup path shares with a short path from an input port:

* 943 ps, ``rst_n`` to ``u_registers.request``: +40.0 ps in release 1.0, +20.8 ps in the second base. The
  path holds four hold buffers in both (131.9 ps in the release, 147.1 ps now) and two rebuffers in a row
  where the release has one (63.6 ps against 40.3 ps); the AND gate is 12.9 ps faster and the flop's setup
  time 4.6 ps shorter. The hold buffers behind the AND gate serve the ``rg_req`` input's hold path into the
  same flop, which now holds +33.6 ps at FF (release +25.0 ps).
* 833 ps, ``snoop_ready`` to ``u_snoop.count[1]``: +22.6 ps in release 1.1, +7.6 ps in the second base. The
  path is the release's but for one hold buffer (``hold5727``, 38.2 ps) between the full adder's sum and
  the NOR gate before the flop, put there for ``snoop_ready``'s own hold path into the flop (+31.1 ps at FF;
  release +27.3 ps), which the 3 ps larger hold margin of this grade's discovery (18 ps) asked for. The
  input buffer's delay is the release's (20.0 ps against 19.2 ps), so its move one row further in costs
  under 1 ps.

Both remain inside the limits; neither layout was changed.

Scan chains' order
------------------

Reading why the 943 ps bank's hold buffers halved against release 1.0 (1,585 to 790) led to the stitch
hooks. Each level cuts its flops into chains sorted by location, in a hook after the flow's first global
placement, the one that leaves the pins out (plan, section Scan). The flow skips that placement when every
pin is already placed, and the pins are placed with the floorplan from the release pin file in the
partitions of release 1.1 and of both grades of the second base, and in every top. There the placement log
reads "All pins are placed. Skipping global placement without IOs", the hook finds every flop unplaced at
one point, and the sort leaves them in the database's order: the chains run through whole registers one
after another, and placement, which sees the chain's nets, lays the flops along them. Only release 1.0's
partitions were stitched by location. ``make scan-order [BASE=2] [GRADE=1200]`` (commit ``59a51d7``) on
run 26's layouts and on the releases' rebuilt ones:

.. list-table:: Chain links on the routed layouts (cell origin to cell origin)
   :header-rows: 1
   :widths: 22 14 18 18 28

   * - Level
     - Order
     - Scan wire
     - Links across clock gates
     - Hold buffers (scan inputs alone)
   * - bank, 1.0
     - location
     - 6.7 mm
     - 1,178 of 2,259
     - 1,585 (648)
   * - bank, 2.0 at 943 ps
     - netlist
     - 7.8 mm
     - 24 of 2,262
     - 790 (16)
   * - bank, 1.1; 2.0 at 833 ps
     - netlist
     - 8.0 mm; 7.9 mm
     - 26; 26
     - 1,051 (73); 1,036 (149)
   * - discovery, 1.0
     - location
     - 10.3 mm
     - 3,009 of 4,332
     - 1,787 (1,301)
   * - discovery, 2.0 at 943 ps
     - netlist
     - 15.1 mm
     - 96 of 4,332
     - 683 (91)
   * - discovery, 1.1; 2.0 at 833 ps
     - netlist
     - 14.9 mm; 15.5 mm
     - 96; 96
     - 711 (181); 857 (303)
   * - top's own chains, every release
     - netlist
     - 1.8 to 1.9 mm
     - 23 of 725
     - 338 to 947 (18 to 292)

A chain that keeps to whole registers keeps to one clock gate's flops, so its links see little skew: in
the 943 ps bank the hold buffers that serve scan inputs alone fall from 648 to 16, and in discovery from
1,301 to 91. That is most of the bank's fall in hold buffers and of its utilization under the plan's band
(51.9%), and of discovery's fall from 1,787 to 683. The cost is scan wire: +16% in the bank and +47% in
discovery at 943 ps (4.8 mm, about 4% of discovery's wire), with links up to 75 um. The chains meet every
target: at most 600 flops, all 28 shifting through the routed slice, shift timing passing. What was wrong
is the account that the plan and the integration notes gave of them (by location, ends near the pin
edge), which held for release 1.0's partitions alone; both now say what the layouts hold. The hooks were
not changed, since that would change the layouts of releases 1.1 and 2.0.

Other checks
------------

* The spare check failed as it must on two bad layouts: the 943 ps release's bank ("sf_bank has no spare
  cells") and, at every level, a copy of the second base's layout with ``spare_c00_tie`` moved 40 um
  ("spread 35.9 um", 36.6 um and 35.8 um at most from a cluster's centre).
* In the 943 ps bank, 7 of the 210 spare cells stand inside the soft strips beside the SRAM pin edges
  (counted once on the routed DEF); no cluster centre does.
* ``frozen`` of release 1.2 was run again with the sign-off command at 1.6d on run 24's 943 ps build folder
  (``--only frozen``, own output folder): it still stops with "frozen.start is the final layout itself".
  Run once more after the release runs, with the same command at the same version: the same stop.
* CI from an empty build folder and an empty HOME at commit ``c318968``, with the second base's lock and
  design checks: passed in 889 s, beside this run's sign-off of the 943 ps slice; again from a fresh
  clone at ``6a430d8`` with nothing else running: passed in 623 s.

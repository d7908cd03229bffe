Run 25: the second base, development builds and review
=====================================================

Release 2.0 builds release 1.2's function afresh in both grades, with spare cells at every level and the
layout fixes that releases 1.1 and 1.2 left open (plan, section Release 2.0, the second base). Three builds
of every level of both grades led to the flow that the clean runs of run 26 use. They ran with
``make ... BASE=2`` in scratch checkouts of the working tree, with the partitions at three to seven threads
and the tops at three to seven, so their figures guide and do not stand for the release.

First build (commit ``7227b57``)
--------------------------------

Spare clusters of 12 cells (a plain flop, two inverters, two NAND2, two NOR2, one AO22, one XOR2, three
buffers) planned 24 um around every register; discovery's top row kept free; the 833 ps top's hold margin
at 15 ps with extra margin for the edge-pin classes. Every level of both grades routed with no violation
left by the router, and the spare check passed at every level (9 to 12 clusters a partition, 6 in the top). The
sign-off command's run of ``sf_bank_base2`` on this build (not recorded) said::

   SIGNOFF PASS sf_bank_base2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with no entry for the spares: ``structure``, ``design``, ``lvs``, ``equiv`` and ``rtl`` took the tie cells,
open outputs and spare flops as they are. Discovery's run passed the 22 checks that it reached, LVS and IR
among them (0.15% at VDD, 943 ps), before the run was stopped for the next build; its record and the
slice's run were not reached.

Flat timing of the 833 ps slice found three faults::

   insertion func slow    538.5 ps at u_bank3/u_meta_ram.u_macro/clk, 14217 sinks
   FLAT FAIL func slow: skew 106.69909599999994 ps
   FLAT FAIL func slow: u_bank0 sram latency 495.565125 to 533.679871 ps against 495
   slack hold  func fast      9.1 ps

* The sink count was the release's 14,167 plus the 50 spare flops, whose clock pins are tied.
* The bank's meta SRAM clock branch could reach none of the 16 tree buffers nearest its pin, at the die's
  top right corner, within 30 ps of its aim: the tree's own latency measure tapped it at 216.5 ps against
  189 at placement, and flat timing read every bank's SRAM pins up to 39 ps late.
* Flat hold at FF was +9.1 ps on the register port's read data into ``req_q``'s scan input, the path
  that set release 1.1's margin of 25 ps (run 17). Repaired at 15 ps, it lost 6 ps at extraction.

The top's hold buffers took 5.5% of its cell area at 833 ps (release 1.1: 8.9%).

Review
------

The plan was reviewed on the specification, the plan and the integration notes alone (design review, rows
B1 to B10). Its findings changed the flow at commit ``c49f618``: the cluster's mix (a scan flop, one
inverter, three NAND2, three NOR2, two AO22, one XOR2, three buffers), a spare check that fails on a
register beyond 30 um, a cluster spread over 6 um, a wrong mix or a broken tie connection, spare instances
left out of chains, clock sinks and the tree's latency measure, a class of its own for the top's stitched
scan inputs at 833 ps, and a spare grid that leaves out the soft strips beside the SRAM pins. The SRAM clock
taps may take any of the 64 nearest tree buffers.

Second build (commit ``c49f618``)
---------------------------------

The meta SRAM's branch now lands at 189.1 ps against 189.2 at placement (833 ps). The spare check passed
everywhere, but a change of release 1.2's size, which takes four clusters, reached 83 to 96 um in the
bank::

   level sf_bank: 9 clusters, 135 spare cells
   reach 23.9 um from register u_check.chk_way_presence\[120\]$_DFF_P_ to its nearest cluster, bar 30 um
   reach of four clusters 83.3 um at most

Planned 18 um around every register (commit ``fce16e9``), the bank holds 14 clusters and four of them
lie within 53 um of every register; the nearest within 18.7 um.

Third build (commit ``fce16e9``)
--------------------------------

Flat timing of the 943 ps slice read +0.6 ps of hold at FF in shift, from ``rst_n`` through the reset
synchronizer's test-mode bypass into ``bank_rst_n[0]``, whose clock arrives 39 ps after the mean. The
flow's constraints give ``rst_n`` no input delay, as an asynchronous reset, so repair never saw the path;
the releases happened to leave it over 12 ps. The top's repair now gives ``rst_n`` a minimum input delay
(0 ps at 943 ps, 12 ps at 833 ps, as the other inputs).

At 833 ps flat hold at FF was +14.3 ps, inside discovery (``u_hold.list_head[54]`` to ``[53]``), with
discovery repaired at 17 ps. At 18 ps it read +14.9 ps.

.. list-table:: Flat timing and top shares, third build
   :header-rows: 1

   * - Figure
     - 943 ps
     - 833 ps
   * - Hold at FF, func and shift
     - +9.2 ps (``rsp_data[26]`` output, as release 1.2's +9.1 ps)
     - +14.9 ps
   * - Skew at SS
     - 93.3 ps
     - 92.8 ps
   * - Insertion at SS
     - 519.0 ps
     - 520.4 ps
   * - Sinks
     - 14,167
     - 14,167
   * - Top hold buffers (shares)
     - 3.6%
     - 7.1% (release 1.1: 8.9%)

The 833 ps top's scan-input class padded 92 scan inputs after the tree and 68 at global route, so a part
of the hold buffers that the blanket margin saved went back into it. The negative runs of the spare check
failed as they must: on the 943 ps release's bank layout ("sf_bank has no spare cells") and on a copy of
the second base's bank with one tie cell moved 40 um ("spread 35.9 um").

Not run here: the sign-off command on the second and third builds, and the scan-shift and four-state
checks; run 26 runs them.

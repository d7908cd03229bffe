=================
Integration notes
=================

The slice is delivered as three hardened levels. ``sf_bank`` is placed four times and ``sf_discovery`` once inside ``sf_slice``. The slice is L-shaped, with a bounding box of 356.13 x 356.13 um and the notch corner at (122.31, 122.31) um (run 14, the release run). The notch at the top right, 233.82 x 233.82 um or 43% of the box, is left to the LLC data-array partition, and the L itself covers 72,157 um2. Coordinates below are in um from the lower-left corner of the bounding box and are taken from the final DEFs.


Levels and instances
====================

A bank is 112.32 x 112.32 um (12,616 um2, run 11) and discovery is 73.98 x 73.71 um (5,453 um2, run 04). Each instance is placed with its lower-left corner as given below (run 14). ``u_discovery``, ``u_bank0`` and ``u_bank1`` are placed as drawn (R0, written N in DEF). ``u_bank2`` and ``u_bank3`` are mirrored about the x axis (MX, written FS in DEF), so that their pins face the notch edge.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 12 38

   * - Instance
     - Module
     - Lower-left corner
     - Orientation
     - Pin edge
   * - ``u_discovery``
     - ``sf_discovery``
     - (0, 0)
     - R0
     - top, with the snoop ports in its left third
   * - ``u_bank0``
     - ``sf_bank``
     - (0, 122.31)
     - R0
     - bottom, facing the elbow
   * - ``u_bank1``
     - ``sf_bank``
     - (0, 243.81)
     - R0
     - bottom, facing ``u_bank0``
   * - ``u_bank2``
     - ``sf_bank``
     - (122.688, 0)
     - MX
     - top, facing the notch edge
   * - ``u_bank3``
     - ``sf_bank``
     - (243.648, 0)
     - MX
     - top, facing the notch edge

The banks of the left arm are 9.18 um apart and those of the bottom arm 8.64 um apart. ``u_bank1`` meets the top edge of the box. ``u_bank3`` stops 0.16 um short of the right edge, because bank x positions keep to a 0.432 um step. ``u_bank0`` and ``u_bank2`` stand 9.99 um from the notch, and that strip of the top runs along both inner edges of the notch. It holds the request and response pins with their registers, the clock trunk and, in the bottom arm, the buses of ``u_bank3``. The rest of the top's logic sits in the elbow beside ``u_discovery``.


Pins and layers
===============

The slice's signal pins are on M4 along the vertical edges and on M5 along the horizontal ones. Each is 0.4 um deep and lies on a track of its layer. A group is spread evenly, in name order, along its stretch of edge (``flow/sf_slice/pins.tcl``). Pins on the notch's edges stand 0.1 um back from the outline, because the router treats the notch as an obstruction. The spans give the first and last pin centre along the edge.

.. list-table:: Slice pins, run 14
   :header-rows: 1
   :widths: 34 8 28 8 22

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``clk``
     - 1
     - notch, horizontal edge (y = 122.31), at the inner corner
     - M5
     - x = 122.89
   * - ``req_valid``, ``req_ready``, ``req_data``
     - 66
     - notch, vertical edge (x = 122.31)
     - M4
     - y = 124.72 to 179.87
   * - ``rsp_valid``, ``rsp_data``
     - 49
     - notch, horizontal edge (y = 122.31)
     - M5
     - x = 124.86 to 179.72
   * - ``snoop_*``, ``snoop_rsp_*``
     - 99
     - left (x = 0), between ``u_discovery`` and ``u_bank0``
     - M4
     - y = 75.95 to 120.11
   * - ``reg_*``
     - 79
     - bottom (y = 0), right of ``u_discovery``
     - M5
     - x = 76.14 to 101.20
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 59
     - bottom (y = 0)
     - M5
     - x = 101.53 to 120.16

VDD and VSS are pins on the M9 straps, where the bumps land (section Power bumps). The DEF also lists the ends of the M1, M2, M6 and M8 supply straps at the outline as pins of VDD and VSS. Sign-off feeds the slice from the bump points alone.

Every partition pin is on M5 along one edge, with ``clk`` at its middle. The placer keeps 2 um clear at each end of the edge. Positions are in the partition's own coordinates, as drawn (R0).

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 22 20 10 8 40

   * - Partition
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``sf_bank``, run 11
     - 318 and ``clk``
     - bottom
     - M5
     - x = 2.03 to 110.22, ``clk`` at 56.17
   * - ``sf_discovery``, run 04
     - 435 and ``clk``
     - top
     - M5
     - x = 2.03 to 71.92, ``clk`` at 36.97, the 99 ``snoop_*`` pins within 2.03 to 24.59

Each level routes signals from M2 up to its own top layer and keeps M1 for cell pins and rails.

.. list-table:: Layers
   :header-rows: 1
   :widths: 18 16 42 24

   * - Level
     - Signals
     - Supply grid
     - Supply pins
   * - ``sf_bank``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, M5 over the SRAMs' M4 bars
     - M6 straps
   * - ``sf_discovery``
     - M2 to M5
     - M1 and M2 rails, M5 straps
     - M5 straps
   * - ``sf_slice``
     - M2 to M7
     - M1 and M2 rails, M5, M6 and M7 straps, M8 and M9 mesh
     - M9 straps

Over a partition the top can use only the layers above its abstract, which is M7 over a bank and M6 and M7 over ``u_discovery``. M8 and M9 carry the slice's power mesh across the whole L, with the bumps above it. No layer over the L is left to the chip, so the chip's wires meet the slice at its pins and run around the L.


Keep-outs
=========

The notch belongs to the LLC data array. The top puts a hard placement blockage over it and routing obstructions on M1 to M7 (``flow/sf_slice/partitions.tcl``), and its power grid is drawn within the L. In the final DEF of run 14 no cell, wire or strap of the slice lies in the notch, on any layer. Along the notch's edges the slice's nearest shapes are its pins, 0.1 um inside the outline. The M8 straps of the left arm and the M9 straps of the bottom arm stop 1 um short of the notch.

For the chip, this leaves two rules:

* The chip places and routes nothing inside the L, on any layer. The slice is entered only at its pins and fed only through its bumps.
* The notch is free on every layer. Wires to ``req_*``, ``rsp_*`` and ``clk`` come from the notch side on the pin's own layer.

The rest applies inside the slice and matters to anyone who routes the top again, or places the partitions in another top:

* The top's rows stop 0.5 um from every partition (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), 0.54 um once rounded to whole sites. The top's grid over the partitions has no halo.
* Inside a bank the rows stop 1.5 um from each SRAM, and the SRAM grid keeps the same halo. A soft blockage 6 um wide beside each SRAM's pin edge keeps global placement out, so that repair has room for hold buffers there.
* A partition's abstract closes the interior of every routing layer up to its top layer (bank M6, discovery M5). The shapes in a band 1 um wide along each edge are written as drawn, so the top reaches the pins between them.
* Every via cut of the partition within 1.2 um of its edge is an obstruction on its cut layer (V1 to V5 in a bank, V1 to V4 in discovery). We added these after run 09, in which the top landed V4 vias on a bank's M5 pins beside the bank's own vias and broke the cut spacing. The top's vias near a partition must keep their spacing to these cuts.


Clock
=====

The slice's ``clk`` pin is at the notch's inner corner. Each partition has its ``clk`` pin at the middle of its pin edge, so the taps of ``u_bank0`` and ``u_bank2`` are about 66 um from the pin, that of ``u_discovery`` about 134 um and those of ``u_bank1`` and ``u_bank3`` about 188 um. The top's trunk runs from the corner up the left arm and along the bottom arm's strip, and the near taps are padded to match the far ones.

Each partition's constraints assume that the clock reaches its ``clk`` port (the tap) 260 ps after the slice's ``clk`` pin at SS, and 148 ps (bank) or 147 ps (discovery) at FF. A bank also assumes its SRAM clock pins at 500 ps at SS and 297 ps at FF from the slice's pin, which is the tap plus its own tree to the SRAMs. The flat run on the routed views of every level must land within 20 ps of each assumption, at every instance and both corners. The table gives the assumption and the flat figure of run 14, the release run, in ps. Both modes give the same clock figures.

.. list-table:: Assumed and flat clock arrival, run 14
   :header-rows: 1
   :widths: 16 18 24 18 24

   * - Instance
     - Tap, SS
     - SRAM pins, SS
     - Tap, FF
     - SRAM pins, FF
   * - ``u_bank0``
     - 260 / 251.2
     - 500 / 498.4 to 507.5
     - 148 / 145.8
     - 297 / 300.6 to 304.7
   * - ``u_bank1``
     - 260 / 249.4
     - 500 / 497.7 to 506.9
     - 148 / 147.5
     - 297 / 302.8 to 306.9
   * - ``u_bank2``
     - 260 / 251.3
     - 500 / 498.8 to 508.0
     - 148 / 144.2
     - 297 / 299.1 to 303.2
   * - ``u_bank3``
     - 260 / 250.5
     - 500 / 498.0 to 507.1
     - 148 / 146.9
     - 297 / 301.8 to 305.9
   * - ``u_discovery``
     - 260 / 256.9
     - no SRAMs
     - 147 / 150.2
     - no SRAMs

Every figure lies within 20 ps of its assumption. The widest gap is 10.6 ps, at ``u_bank1``'s tap at SS, and the SRAM pins stay within 9.9 ps of theirs. Run 14 compares the SRAM pins with 500 and 297 ps, where run 12 still used the bank's earlier assumption of 501 and 298 ps.

Flat, the partitions' sinks arrive later behind their tap than in the partition alone, because the tap's slew is the trunk's and not that of a port driver. A bank's flops arrive up to 267 ps after its tap and its SRAM pins up to 256 ps, and discovery's flops up to 266 ps. The taps are therefore aimed under the 260 ps assumption at SS, at 252 ps for the banks and 256 ps for discovery, which centres the flops and SRAM pins in the 500 +- 20 ps window. The route moves a tap from its aim, and each aim carries an offset for that (section Clock distribution and hold closure).

.. list-table:: Flat run 14, routed views of every level
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Setup slack, ``func``
     - +22.6 ps
     - +217.5 ps
     - 0
   * - Hold slack, ``func``
     - +30.3 ps
     - +12.2 ps
     - 0
   * - Setup slack, ``shift``
     - +1,585.7 ps
     - +1,774.1 ps
     - 0
   * - Hold slack, ``shift``
     - +30.3 ps
     - +12.2 ps
     - 0

The worst setup path in ``func`` runs from ``snoop_ready`` into the snoop queue's count in ``u_discovery`` at both corners (``u_snoop.count[3]`` at SS). In ``shift`` it runs from ``rst_n`` to the ``rsp_valid`` output. The worst hold path at FF runs from ``u_response_merge.rsp_data[36]`` to its output pin, and at SS on the scan path from ``u_tracker.busy[16]`` to ``g_tracker[17].line_q[0]`` inside ``u_discovery``. Both modes give the same hold paths. Insertion delay and skew are given in the next section.

The flat run reports 687 drivers whose nets carry no parasitics. None of them has a load. 651 are carry outputs (``CON``) of full adders whose sum alone is used, 162 in each bank and 3 in the top. The other 36 are read bits 23 to 31 of each bank's meta SRAM, which the bank does not use.

The SRAMs have typical timing views only, which the flat run derates by 10% either way at both corners, as the banks' own constraints do. The slack of paths through an SRAM is therefore an estimate.


Clock distribution and hold closure
===================================

Top trunk
---------

The top's tree to the five taps is built by our own scripts before the tree builder runs (``flow/sf_slice/clock_trunk.tcl`` and ``flow/sf_slice/clock_balance.tcl``). One root buffer at the notch's inner corner drives a separate branch to each tap, so the branches share nothing below the root. A branch runs along the notch channel of its arm and then along the channel in front of its partition's pins, with a buffer every 40 um. Two more branches beside the corner feed the top's own flops, one for the free-running flops and one for the clock gates, and the tree builder clocks only these.

The far taps are almost three times as far from the pin as the near ones, so before balancing the near taps arrive about 75 ps ahead of the far ones. The balance meets each tap's target in three steps:

* Pads are put in front of the branch's first buffer one at a time, each of the size that lands nearest the target, until the tap is within 4 ps of it.
* The remainder is trimmed by the size of the branch's last buffer.
* The balance works on placement estimates, and the routed trunk differs from them by branch, because the left arm's branch rides M7 and the bottom arm's M6. Each target is therefore the aim less a route offset, the difference between the routed and the balanced arrival that earlier routed runs measured.

.. list-table:: Trunk branches and tap aims at SS, run 14
   :header-rows: 1
   :widths: 16 12 12 12 8 10 10 10 10

   * - Tap
     - Trunk buffers
     - Trunk length
     - Before pads
     - Pads
     - Aim
     - Offset
     - Balanced
     - Flat
   * - ``u_bank0``
     - 2
     - 66.2 um
     - 101.1 ps
     - 6
     - 252 ps
     - -7 ps
     - 259.4 ps
     - 251.2 ps
   * - ``u_bank1``
     - 5
     - 187.7 um
     - 174.8 ps
     - 3
     - 252 ps
     - -10 ps
     - 262.0 ps
     - 249.4 ps
   * - ``u_bank2``
     - 2
     - 66.6 um
     - 97.5 ps
     - 6
     - 252 ps
     - -2 ps
     - 254.7 ps
     - 251.3 ps
   * - ``u_bank3``
     - 5
     - 187.5 um
     - 173.2 ps
     - 3
     - 252 ps
     - +1 ps
     - 253.4 ps
     - 250.5 ps
   * - ``u_discovery``
     - 4
     - 124.0 um
     - 143.6 ps
     - 5
     - 256 ps
     - -5 ps
     - 263.3 ps
     - 256.9 ps

Every tap landed within 2.6 ps of its aim. The route took 2.9 to 12.6 ps off the balanced arrival, and the offsets matched that to within 3.9 ps (``u_bank3``).

The top's 731 flops are aimed at 505 ps, with an offset of -6 ps. The 188 free-running flops are padded at their tap and land at a mean of 513.3 ps after 15 pads. The gates' tap is padded until the latest gated group lands on the target, and each earlier gate then gets pads of its own in front of its clock pin. The ten gated groups, 543 flops, land at means of 503.7 to 516.9 ps (balanced).

Partition trees and SRAM clock pins
-----------------------------------

Each partition builds its own tree from its ``clk`` port with a skew target of 20 ps. The tree builder would give the SRAMs a macro tree of their own, clocked apart from the flops, so their clock pins are taken off the clock net before the tree is built (``flow/common/cts_sram_off.tcl``). Once the register tree stands, each SRAM is hung on it through a branch of two buffers of the tree's kind (``flow/common/post_cts.tcl``):

* A driver stands beside the SRAM's clock pin.
* A tap stands beside one of the 16 tree buffers nearest the pin and joins that buffer's output net, which keeps the long wire off the tree's own nets.

The tap takes the tree buffer that brings the SRAM pin nearest its aim, and the driver's size trims the rest. The aim lies 5 ps after the middle of the flops' spread, because placement estimates read these long branches 10 to 20 ps later than extraction does. Buffers at the root then bring the middle of the flops' spread to the plan's 240 ps at SS. In a bank they aim at 246 ps, since placement estimates read 6 ps over the routed tree there.

A bank alone (run 11) reaches its flops at a mean of 245.8 ps at SS and 143.6 ps at FF, and its SRAM pins at 240.1 ps and 149.3 ps, with 14.6 ps of skew. Its SRAM assumption is the tap assumption plus this tree, 260 + 240.1 = 500 ps at SS and 148 + 149.3 = 297 ps at FF.

The tap figures depend on the trunk alone. At SS they land within 11 ps of the 260 ps assumption, most of which is the 4 to 8 ps by which the aims stand under it, and at FF within 5 ps of theirs. The SRAM pins add the bank's own branch, which the bank alone measures and its assumption includes, so they stay within 10 ps of theirs at both corners.

Insertion delay and skew
------------------------

.. list-table:: Flat run 14, every flop and SRAM clock pin (14,155 sinks)
   :header-rows: 1
   :widths: 28 16 16 12 28

   * - Figure
     - SS
     - FF
     - Limit
     - Sink
   * - Insertion delay
     - 521.5 ps
     - 309.7 ps
     - 595 ps
     - a tracker flop of ``u_discovery`` at SS, a register flop of ``u_bank1`` at FF
   * - Skew, SRAM pins included
     - 88.3 ps
     - 65.1 ps
     - 100 ps
     - earliest ``u_register_port.answer[18]`` at both corners

The latest sink at SS sits behind ``u_discovery``'s tap, which landed 0.9 ps after its aim. It lies 1.5 ps outside the 500 +- 20 ps window, and the insertion delay stays 73.5 ps under the limit. The earliest sink is one of the top's own flops, which are aimed at 505 ps.

Hold repair
-----------

Hold is repaired with 5% OCV and the 8 ps hold uncertainty. The partitions repair with 15 ps in hand, which covers the 4 to 6 ps that flat timing adds inside a partition. The top repairs with 15 ps in hand as well. With 10 ps, run 11's sign-off read an input port path at +4.1 ps at FF that global route had left at +10 ps. Its outputs get 20 ps more, because flat timing counts the output budgets from the mean arrival over the partitions' flops as well, which the top does not see. Its scan inputs get 10 ps more, after sign-off's extraction read one of them 2.7 ps short at FF in run 08.

The table gives the hold buffers of each level by path class (``make hold-classes``). The FF corner binds every class at every level.

.. list-table:: Hold buffers by path class
   :header-rows: 1
   :widths: 22 12 10 10 12 17 17

   * - Level
     - Class
     - Chains
     - Buffers
     - Area
     - Worst hold, SS
     - Worst hold, FF
   * - ``sf_bank``, run 11
     - ports
     - 133
     - 336
     - 28.5 um2
     - +44.8 ps
     - +14.3 ps
   * - 
     - registers
     - 453
     - 593
     - 48.0 um2
     - +78.3 ps
     - +27.8 ps
   * - 
     - scan
     - 646
     - 656
     - 48.6 um2
     - +35.5 ps
     - +16.9 ps
   * - ``sf_discovery``, run 04
     - ports
     - 177
     - 466
     - 44.7 um2
     - +41.3 ps
     - +17.2 ps
   * - 
     - scan
     - 1,298
     - 1,321
     - 97.7 um2
     - +46.9 ps
     - +15.4 ps
   * - ``sf_slice``, run 14
     - ports
     - 101
     - 311
     - 27.5 um2
     - +44.6 ps
     - +10.3 ps
   * - 
     - registers
     - 12
     - 12
     - 0.9 um2
     - +53.6 ps
     - +25.7 ps
   * - 
     - scan
     - 24
     - 45
     - 3.8 um2
     - +46.9 ps
     - +16.6 ps

.. list-table:: Hold-buffer share of cell area
   :header-rows: 1
   :widths: 22 16 18 18 14 12

   * - Level
     - Hold buffers
     - Area
     - Cell area
     - Share
     - Limit
   * - ``sf_bank``, run 11
     - 1,585
     - 125.2 um2
     - 1,985.1 um2
     - 6.3%
     - 10%
   * - ``sf_discovery``, run 04
     - 1,787
     - 142.4 um2
     - 3,201.2 um2
     - 4.4%
     - 10%
   * - ``sf_slice``, run 14
     - 368
     - 32.2 um2
     - 850.9 um2
     - 3.8%
     - 10%

Chains, buffers and area are given as classed at SS. At FF one chain of a bank, with one buffer, counts as a register path instead of a scan path.

At the top, repair added 368 hold buffers (32.2 um2, 3.8% of the cell area) in run 14. The top's port class stands at +10.3 ps at FF in the top's own report, against +4.1 ps in run 12, and is still the least of any class. Flat, the worst hold path at FF is the ``rsp_data[36]`` output at +12.2 ps.

Changes at the top
------------------

Run 09 put 1,181 hold buffers into the top, 96.9 um2 or 10.2% of its 949.1 um2 of cells, over the 10% limit. By class at FF they were:

.. list-table:: Hold buffers at the top, run 09
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Buffers
     - Area
   * - ports
     - 598
     - 48.8 um2
   * - ``rs_*``
     - 144
     - 11.4 um2
   * - ``dq_*``
     - 113
     - 10.2 um2
   * - top flops
     - 109
     - 8.4 um2
   * - scan
     - 88
     - 7.4 um2
   * - ``snoop_*``
     - 83
     - 7.1 um2
   * - ``rg_*``
     - 25
     - 1.9 um2
   * - credits
     - 21
     - 1.7 um2

The global-route stage alone added 737 of them. 584 of those came after the worst hold slack at FF already stood at +14.4 ps, so the repair was padding ends that met the 10 ps margin. The top's flow was changed as follows:

* Hold repair at the top stops at the margin (the repair arguments of the top's make include under ``tools/``).
* ``scan_en`` stays free in the flow, so placement buffers its tree and the shift paths are repaired with the functional ones. The separate ECO stage of run 10 is gone.
* The extra input hold margin is given to the scan inputs alone. Every extra ps on the other inputs costs a hold buffer on every bit.
* The tap aims carry the route offsets above.
* Hold repair keeps 15 ps in hand instead of 10 ps (run 12b, built again as run 14).

.. list-table:: Top before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 09
     - Run 12
     - Run 14
   * - Hold margin
     - 10 ps
     - 10 ps
     - 15 ps
   * - Hold buffers
     - 1,181
     - 322
     - 368
   * - Hold-buffer area
     - 96.9 um2
     - 28.4 um2
     - 32.2 um2
   * - Top cell area
     - 949.1 um2
     - 841.7 um2
     - 850.9 um2
   * - Hold-buffer share
     - 10.2%
     - 3.4%
     - 3.8%
   * - Hold buffers added at global route
     - 737
     - 18
     - not reported

In run 12 the top's hold-class report listed the port and scan classes only. In run 14 it also lists 12 buffers on paths between the top's own registers. No partition bus (``lk_*``, ``mt_*``, ``rs_*``, ``nt_*``, ``dq_*``) or credit path needs a hold buffer.


Port budgets
============

Every boundary signal is registered on both sides, so each crossing is one register-to-register cycle with the top's wire in the middle. Budgets count from the mean clock arrival at the registers, not from the ``clk`` pin, and are the same at both corners. The minimum delay outside every pin is 0 ps, so each side meets hold without help from the other.

A partition gives 60% of the period to the outside of each pin, 566 ps of the 943 ps cycle, and keeps 377 ps for itself, for inputs and outputs alike. From the top's steer or merge register that leaves about 510 ps of wire after clock to output. Between two partitions (``mt_*`` from ``u_discovery`` to the banks) the top's wire gets 943 - 2 x 377 = 189 ps. The ``mt_*`` bus is also the longest crossing, with up to about 320 um of top wire to the far banks. In ``shift`` the same split applies to the 10 ns period.

.. list-table:: ``sf_bank``
   :header-rows: 1
   :widths: 40 8 17 17 18

   * - Signals
     - Dir
     - Outside, ``func``
     - Inside, ``func``
     - Outside, ``shift``
   * - ``lk_*``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``mt_*``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rs_*``, ``init_done``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rg_ack``, ``rg_rdata``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rst_n``, ``bank_id``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``scan_out``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps

.. list-table:: ``sf_discovery``
   :header-rows: 1
   :widths: 40 8 17 17 18

   * - Signals
     - Dir
     - Outside, ``func``
     - Inside, ``func``
     - Outside, ``shift``
   * - ``sm_*``, ``nt_*``, ``dq_ready``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``mt_*``, ``dq_*`` except ``dq_ready``, ``free_*``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``snoop_valid``, ``snoop_data``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``snoop_ready``, ``snoop_rsp_valid``, ``snoop_rsp_data``, ``slice_id``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rg_ack``, ``rg_rdata``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 566 ps
     - 377 ps
     - 6,000 ps
   * - ``scan_out``
     - out
     - 566 ps
     - 377 ps
     - 6,000 ps

The slice's own ports face the LLC pipeline, the mesh stop, the register fabric and the tester. Their budgets below are the time taken outside the slice's pin. Every other port has 40% of the period outside, and in ``shift`` every port has 40% of the 10 ns period (4,000 ps).

.. list-table:: ``sf_slice``
   :header-rows: 1
   :widths: 44 8 24 24

   * - Signals
     - Dir
     - Other side
     - Outside, ``func``
   * - ``req_valid``, ``req_data``
     - in
     - LLC pipeline
     - 380 ps
   * - ``req_ready``, ``rsp_valid``, ``rsp_data``
     - out
     - LLC pipeline
     - 380 ps
   * - ``snoop_ready``, ``snoop_rsp_valid``, ``snoop_rsp_data``
     - in
     - mesh stop
     - 470 ps
   * - ``snoop_valid``, ``snoop_data``
     - out
     - mesh stop
     - 470 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - register fabric
     - 500 ps
   * - ``reg_ack``, ``reg_rdata``
     - out
     - register fabric
     - 500 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - tester
     - 377 ps
   * - ``scan_out``
     - out
     - tester
     - 377 ps

In ``func``, ``scan_in`` and ``scan_out`` have no setup check, because ``scan_in`` reaches only scan inputs, which ``scan_en`` low deselects, and the tester reads ``scan_out`` in shift alone. Their hold stays checked. ``rst_n`` asserts asynchronously and has no input delay in ``func``. Its wire to the synchronizer's clear pins is held to 40% of the period (377 ps), and its path through the cleared synchronizer to the gated outputs to one period from the pin. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs carry 4 fF, except ``snoop_valid`` and ``snoop_data`` with 8 fF.


Mesh stop
=========

The mesh stop must deliver snoop messages to each cluster, and each cluster must answer them, in the order in which the slice issued them. The stash counter relies on this order, as explained in the interface document, section Snoop messages and answers. The slice does not check it.


Power bumps
===========

M8 and M9 carry power in the top, and the package feeds them through bumps on M9. Both layers run in pairs of straps every 25 um, VSS at 6.0 + 25k um and VDD 2.6 um beyond it at 8.6 + 25k um (M9 vertical, M8 horizontal), with a via array at every crossing of two straps of one net. The bumps form one regular array:

* The 16 x 16 um pads stand on a 25 um pitch in both directions, centred at (8 + 25i, 8 + 25j) um, under the strap pairs.
* The rails alternate as a checkerboard: VDD where i + j is even, VSS where it is odd.
* A site is used only where its pad lies inside the L (356.13 x 356.13 um outline, notch from (122.31, 122.31) um) and its strap runs under the whole pad. The bottom arm's M9 straps stop 1 um below the notch.
* Each bump feeds its own rail at three points on its M9 strap: the M8 and M9 crossing under the pad, and 6 um either side of it along the strap.

This gives 57 VDD and 58 VSS bumps. Every bump lands on a crossing of its own rail, so its current goes straight down the via array into M8. M9 is thin in this kit (1.6 um straps at 0.4 ohm a square, 0.25 ohm per um), and a bump that lands between crossings drives its whole current along the strap first. The script ``flow/sf_slice/bump_sites.py`` reads the outline from the routed top's DEF and writes the source points into the top's sign-off configuration (``make power-sources``, part of ``make signoff``). The top's drop from them is held to its 2% share of the limit.

We reached this array after two patterns that failed the share:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Pattern
     - VDD drop
     - VSS drop
     - Cause
   * - Each rail on every other column (33 VDD, 29 VSS)
     - 1.6%
     - 4.3%
     - two VSS columns under ``u_bank0`` and ``u_bank1``
   * - Every column, VDD at y = 15 + 50m and VSS at y = 40 + 50m (62 VDD, 53 VSS)
     - 1.07%
     - 2.70%
     - VSS pads 3 to 10 um from the nearest VSS crossing
   * - Checkerboard on the crossings (57 VDD, 58 VSS)
     - 1.10%
     - 1.04%
     -

All three were judged with the first estimates, 26 mW for each bank and 8 mW for ``sf_discovery``. With the power that the partitions' own sign-off runs measured on the workload (34.4 mW for each bank, 32.0 mW of it the SRAMs at the specification's estimates, and 3.0 mW for ``sf_discovery``), the slice draws 143 mW and the checkerboard drops 1.45% on VDD and 1.37% on VSS, both worst at ``u_bank2``. The banks' own drop of 0.47% comes on top, for 1.92% against the 3% limit.


Reset
=====

What the ports do in and after reset is specified in the interface document, section Reset. ``rst_n`` may be asserted at any time, with no relation to ``clk``, and its release is synchronized by two flops in the top. Its timing bounds are given in section Port budgets. The chip must in addition allow for the following:

.. list-table:: Outputs in reset
   :header-rows: 1
   :widths: 36 64

   * - Outputs
     - While ``rst_n`` is low and until the release has passed the synchronizer
   * - ``req_ready``, ``rsp_valid``, ``snoop_valid``, ``reg_ack``
     - Low. Each is gated by the synchronizer's output, so it falls without waiting for an edge. ``req_ready`` stays low after that until every bank has finished its sweep, which STATUS.init_done reports.
   * - ``rsp_data``, ``snoop_data``, ``reg_rdata``
     - Not reset. Each holds its last value, or is unknown after power-up, and is valid only in a cycle in which its valid or acknowledge is high.
   * - ``scan_out``
     - The last flop of each chain. It has a use only in shift.

``test_mode`` must be held low in functional operation. The functional constraints hold it at 0, so the path from it through the synchronizer's bypass to the gated outputs is not timed. With ``test_mode`` high the synchronizer's output follows ``rst_n`` directly, so the tester controls reset in capture without the two cycles of delay. The two synchronizer flops are the only flops of the slice left off the scan chains. In ``shift``, ``rst_n`` is a clocked input with 40% of the period outside. Its recovery at the synchronizer is timed, and its removal is not, because the bypass leaves the stages' output unread.


Scan chains
===========

The slice has 28 scan chains, each between one bit of ``scan_in`` and the same bit of ``scan_out``. Each level stitches its own flops into chains of at most 600 flops. Release 1.0's partitions are stitched by location, so that their chains start and end near the pin edge; release 1.1's partitions and every top, whose pins are placed with the floorplan, keep the netlist's order, whole registers one after another, and their ends stand where placement puts them. The top wires the partitions' chains straight to its ports, and its own flops form chains 24 to 27.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 18 20 32 30

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Flops a chain
     - Inverting
   * - 3:0
     - ``u_bank0``
     - 566, 566, 566, 565
     - bit 3
   * - 7:4
     - ``u_bank1``
     - 566, 566, 566, 565
     - bit 7
   * - 11:8
     - ``u_bank2``
     - 566, 566, 566, 565
     - bit 11
   * - 15:12
     - ``u_bank3``
     - 566, 566, 566, 565
     - bit 15
   * - 23:16
     - ``u_discovery``
     - 543 on bits 16 to 22, 539 on bit 23
     - all
   * - 27:24
     - top
     - 183, 183, 183, 180
     - bits 24 to 26

The 14,121 scan flops are 4 x 2,263 in the banks, 4,340 in discovery and 729 in the top. The ASAP7 scan flops have an inverted output (QN) only, and each flop's QN drives the next flop's scan input. A chain with an odd number of flops therefore inverts. Repair adds its inverters on the chains in pairs, as the chain traces of the partitions' final databases and the last scan shift of the slice show. Data shifted through an inverting chain comes out complemented, and the test patterns must be generated from the routed netlists, which show the polarity of every flop.

Shift runs on ``clk`` at 10 ns (100 MHz) with ``scan_en`` and ``test_mode`` high, under the ``shift`` constraints. Every scan and test port has 40% of the period outside (section Port budgets).

``make signoff`` runs ``make scan-shift`` on the routed slice's netlist, with each partition's netlist written from its routed database. It traces all 28 chains from port to port and shifts a pattern through them in the simulator, checking the length and polarity of every chain. In the release run (run 14) it passed on all 28 chains, 14,121 flops, with no wrong bit.


The 1.2 GHz grade
=================

The 1.2 GHz grade (release 1.1) is the same slice at 833 ps: the same RTL, outline, pins, partition
footprints and instance placement, so that either grade drops into the same place beside an LLC slice.
Everything above holds for it but for what this section lists. It is built with ``GRADE=1200`` into
``build/1200/`` (``make signoff GRADE=1200``, ``make handoff GRADE=1200``), and signed off with the
configurations ``signoff/LEVEL_1200.toml``. Figures are from run 17 on the development build; the clean
build of run 19, which was signed off, gave the same figures, stage for stage.

Outline and pins
----------------

Each partition is built in the release's outline (112.32 x 112.32 um and 73.98 x 73.71 um) with the
release's pins, placed at the floorplan from ``flow/LEVEL/pins_release.tcl`` (``make release-pins``, from
the 943 ps build's placed layouts). The slice's own pins follow discovery's width and are the release's
too. The instances stand where the release puts them.

Port budgets
------------

The slice's budgets scale with the period: 336 ps on ``req_*`` and ``rsp_*``, 415 ps on the snoop ports
and 442 ps on the register port; the other ports keep 40% of the period. The partitions' budgets are
derived per class (plan, section Port budgets of the 1.2 GHz grade):

.. list-table:: Partition budgets outside the pin at 833 ps (``func``), from the mean clock arrival
   :header-rows: 1
   :widths: 46 10 14 30

   * - Signals
     - Dir
     - Outside
     - Inside
   * - bank ``lk_*``
     - in
     - 540 ps
     - 293 ps
   * - bank ``mt_*``
     - in
     - 560 ps
     - 273 ps
   * - bank ``rs_*``, ``init_done``, ``rg_ack``, ``rg_rdata``
     - out
     - 620 ps
     - 213 ps
   * - bank ``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``
     - in
     - 510 ps
     - 323 ps
   * - discovery ``mt_*``
     - out
     - 620 ps
     - 213 ps
   * - discovery ``snoop_ready``, ``snoop_rsp_*``, ``slice_id``
     - in
     - 505 ps
     - 328 ps
   * - every other port of either partition, scan and test included
     - both
     - 500 ps
     - 333 ps

In ``shift`` every partition port keeps 6,000 ps outside, as in the release.

Clock latencies
---------------

The taps are assumed where the release assumes them: 260 ps at SS, 148 ps (bank) and 147 ps (discovery) at
FF. The partitions' own trees were measured again on the grade's routed partitions: bank flops 240.4 ps
(SS) and 140.6 ps (FF) behind the clk port, bank SRAM pins 235.1 and 145.8 ps, discovery flops 239.3 and
140.4 ps. A bank therefore assumes its SRAM pins at 495 ps (SS) and 294 ps (FF) from the slice's pin,
against the release's 500 and 297 ps.

.. list-table:: Assumed and flat clock arrival at 833 ps (ps)
   :header-rows: 1
   :widths: 16 18 24 18 24

   * - Instance
     - Tap, SS
     - SRAM pins, SS
     - Tap, FF
     - SRAM pins, FF
   * - ``u_bank0``
     - 260 / 251.9
     - 495 / 497.6 to 502.3
     - 148 / 146.1
     - 294 / 298.1 to 302.8
   * - ``u_bank1``
     - 260 / 250.3
     - 495 / 497.0 to 501.7
     - 148 / 148.4
     - 294 / 300.8 to 305.5
   * - ``u_bank2``
     - 260 / 251.3
     - 495 / 497.1 to 501.8
     - 148 / 144.2
     - 294 / 296.2 to 300.8
   * - ``u_bank3``
     - 260 / 249.8
     - 495 / 495.5 to 500.3
     - 148 / 147.4
     - 294 / 299.3 to 304.0
   * - ``u_discovery``
     - 260 / 256.0
     - no SRAMs
     - 147 / 149.5
     - no SRAMs

The widest gap is 11.5 ps (``u_bank1``'s SRAM pins at FF). Flat: insertion 519.3 ps (SS) and 305.5 ps
(FF), skew 87.7 ps and 56.1 ps, setup +16.2 ps at SS (a register-to-register path inside discovery), hold
+26.1 ps at SS and +14.8 ps at FF.

Clock distribution and hold closure
-----------------------------------

The trunk is the release's, with the same route offsets. The bank taps are aimed at 252 ps as in the
release; discovery's at 252 ps, 4 ps earlier than the release's 256 ps, since its flops spread a little
later behind the tap at this grade and its latest flop had set the flat skew at 97.0 ps. The top's own
flops keep their 505 ps aim.

Hold is repaired at both corners. The partitions keep the release's 15 ps margin. The top repairs with
25 ps (release 15 ps) and its outputs with 30 ps (release 20 ps): at 15 ps, extraction read a top scan
path 9 ps worse at FF than the global-route estimate that repair judged by, and flat hold came out at
2.5 ps; the register port's read data outputs came out at 6.2 ps with 20 ps. The top may use SLVT cells
at this grade.

.. list-table:: Hold buffers by path class, 1.2 GHz grade (run 17, ``make hold-classes GRADE=1200``)
   :header-rows: 1
   :widths: 18 52 30

   * - Level
     - Buffers by class (worst hold after repair, SS / FF)
     - Total, share of cell area
   * - ``sf_bank``
     - ports 319 (43.2 / 16.6 ps), registers 636 (54.6 / 22.2 ps), scan 96 (37.8 / 10.2 ps)
     - 1,051, 4.4%
   * - ``sf_discovery``
     - ports 508 (55.2 / 16.8 ps), registers 12 (52.5 / 31.8 ps), scan 191 (49.8 / 18.4 ps)
     - 711, 2.0%
   * - ``sf_slice``
     - ports 352, scan 439, registers 93, ``dq_*`` 44, ``rs_*`` 11, ``snoop_*`` 8 (classed at SS;
       worst at FF 18.4 ps on the ports, 19.1 ps on scan)
     - 947, 8.9%

SLVT cells: bank 3.6%, discovery 10.3%, top 17.3% of each level's cells (limit 28%).

Hold estimate against extraction
--------------------------------

Repair judges hold by the global-route estimate, and the top's 25 ps margin has to cover what extraction
takes back. In run 21 (``make hold-gap GRADE=1200 LEVEL=sf_slice``) we timed the signed-off top twice at
each corner, on its global-route database with the estimate and on its routed database with the extracted
parasitics, under the constraints that repair read at global route. The 3,038 hold endpoints are matched by
name and classed as in the hold-buffer report. At FF the top's worst hold falls from +23.1 ps estimated to
+13.7 ps extracted. A difference is extracted minus estimated slack, and "near" counts the endpoints that
the estimate puts within 10 ps of its worst, where repair stopped padding.

.. list-table:: Hold at FF by class, global-route estimate and extraction (run 21)
   :header-rows: 1
   :widths: 16 12 14 14 14 14 16

   * - Class
     - Endpoints
     - Worst, estimate
     - Worst, extracted
     - Mean difference
     - Worst difference
     - Worst difference near
   * - ports
     - 194
     - +25.1 ps
     - +16.3 ps
     - -3.9 ps
     - -11.0 ps
     - -11.0 ps
   * - scan
     - 1,525
     - +23.1 ps
     - +13.7 ps
     - -4.4 ps
     - -32.1 ps
     - -14.3 ps
   * - registers
     - 376
     - +24.7 ps
     - +25.8 ps
     - +1.0 ps
     - -6.7 ps
     - -2.7 ps
   * - ``dq_*``
     - 79
     - +25.5 ps
     - +29.1 ps
     - +5.6 ps
     - -7.2 ps
     - +2.4 ps
   * - ``rs_*``
     - 130
     - +25.1 ps
     - +26.8 ps
     - +4.4 ps
     - -7.7 ps
     - +1.0 ps
   * - ``snoop_*``
     - 87
     - +25.6 ps
     - +25.7 ps
     - +0.5 ps
     - -8.0 ps
     - -5.2 ps

The paths that start at the slice's input pins set the gap. In the scan class these are the ``scan_in`` and
``scan_en`` paths. ``u_response_merge.rsp_data[9]``'s scan input, fed from ``scan_in[27]``, falls from
+28.0 to +13.7 ps and is the top's worst hold endpoint after extraction, and near the margin ``scan_en``
loses up to 10.6 ps at the scan-enable pins. In the ports class the register port and request inputs lose
up to 11.0 ps (``reg_addr[2]`` into ``u_register_port.word_q[0]``). The stitched scan paths, which make up
most of the class, lose 0.1 ps on average near the margin and 7.6 ps at most. Run 17's path from
``u_register_port.reg_rdata[9]`` into ``req_q``'s scan input loses 5.8 ps here. Of that, 3.3 ps is in the
clock (its launching flop's gated branch reads 11.2 ps earlier after extraction, the capturing flop's
branch 7.9 ps), 2.1 ps in its cells and 0.5 ps in its wires.

The estimate puts more capacitance on the long wires from the edge pins than extraction finds. The nets
between ``scan_in[27]`` and its flop carry 22.6 fF in the estimate and 13.7 fF extracted, and those from
``reg_addr[2]`` 10.3 fF against 8.4 fF. The data therefore arrives later in the estimate, 5 to 7 ps in
the wires and 5 to 14 ps in the buffers that the slower edges drive, and repair stops padding these paths
too early. The top's clock tree also reads 8 to 10 ps earlier after extraction, but launch and capture move
together, so it matters only between branches. The other candidates do not account for the gap. The wire
into a stitched scan input differs by 0.0 ps on average and 1.1 ps at most. Pin access would add
capacitance in extraction rather than remove it. The extraction's coupling capacitance is timed as ground,
and extraction still reads less. Both analyses read the same partition views, and near the margin the
``dq_*`` and ``rs_*`` classes gain 1 to 6 ps, while ``snoop_*`` loses up to 5.2 ps only on the paths from
the slice's snoop inputs. The remaining classes, mostly the partitions' other buses (``lk_*``, ``mt_*``,
``nt_*``, ``rg_*``, ``sm_*``), lose up to 36 ps on their channel wires but stay 45 ps or more over hold at
FF, and at SS no class comes within 41 ps of hold in either analysis.

Note that the target reads the constraints that the flow wrote at global route, which fix the register
that the port budgets count from. Under the grade's own constraints each analysis picks that register
again, and the output ports then lose up to 26 ps, 23 ps of it in reconvergence pessimism.

Power
-----

The SRAMs count at the grade's estimates (6.8 mW per 256x128, 2.3 mW per 256x32). A bank draws 39.0 mW on
the workload at 833 ps, 36.2 mW of it in its SRAMs, and discovery 3.5 mW (run 17); the slice's grade
configuration counts these for its instances. The bumps and the power grid are the release's.


Release 1.2, the drop limit
===========================

Release 1.2 adds DROP_LIMIT at offset 0x20 of each bank (units 1 to 4), RW in bits 2:0 with reset value 7 (interface document, sections Register port and Drop limit). At the reset value the slice behaves as releases 1.0 and 1.1. No port, pin, budget or clock changes, and discovery and the top keep their signed-off layouts in both grades. Software that lowers the limit trades discovery broadcasts for back-invalidations on the ``snoop_*`` ports. With DROP_LIMIT = 0 in every bank and requests spread round-robin over the banks, the slice still accepts one request a cycle while the mesh stop answers every back-invalidation within 6 cycles of its snoop transfer, and acceptance slows as answers slow, through the tracker credit. On round-robin traffic over 16 sets a bank with 12 tags each and answers 2 to 12 cycles late, the slice accepts 999 requests in 1000 cycles (bench run drop_limit, case no_drops).

The change is an ECO on each grade's signed-off bank (plan, section Release 1.2, the drop limit). ``make signoff ECO=eco1`` and ``make signoff GRADE=1200 ECO=eco1`` rebuild the release, take the ECO and judge the ECO's configurations (``signoff/LEVEL_eco1.toml``, ``signoff/LEVEL_1200_eco1.toml``). The ECO'd levels stand in an overlay of the grade's build folder, ``build/eco1/`` and ``build/1200/eco1/``, where discovery and the top are copies of the release's. ``make handoff ECO=eco1`` (with ``GRADE=1200`` for the grade) writes the hand-off set of the ECO'd slice under ``build/eco1/handoff/`` or ``build/1200/eco1/handoff/``, and lays out nothing but the ECO.

What changes in the bank's views (run 22, the ECO'd banks against the rebuilt releases):

* The LEF keeps the release's outline and every pin shape, line for line. Its obstructions differ where
  the ECO's cells and wires lie (53 lines of the 943 ps LEF, 32 of the 833 ps LEF).
* The Liberty views change in the register port's input arcs. ``rg_addr[7:2]``, ``rg_write``,
  ``rg_req`` and ``rg_wdata[2:0]`` now also reach the DROP_LIMIT flops and ``rg_rdata[2:0]`` through
  the new decode and its delay buffers. Their setup and hold constraints move by up to 87 ps at SS and
  48 ps at FF (``rg_addr[5]``, 943 ps), and by up to 39 ps at SS and 25 ps at FF (``rg_write``, 833 ps).
  The router moved some of the bank's internal nets aside (none of them a port or clock net), and a few
  other pins' tables follow: at 943 ps ``rs_rsp[30]`` and ``rs_respond`` are written with other table
  sizes at SS, and ``rst_n`` moves by 2.0 ps; at 833 ps ``rs_tracker[3]`` moves by up to 38 ps at SS,
  ``rst_n`` by 30 ps (SS) and 16 ps (FF), and ``scan_out[3]`` is written with other table sizes. Every
  other pin moves by 2 ps or less. Input capacitances change by under 0.01 fF at 943 ps; at 833 ps
  ``rg_rdata[30]`` gains 0.12 fF, and ``rg_rdata[2]``, ``rg_rdata[28]`` and ``rs_targets[1]`` 0.02 to
  0.03 fF. The slice's sign-off and flat timing read these views and the ECO'd layout (run 23).
* The netlist gains 3 flops, 20 gates and 10 delay buffers at 943 ps (9 at 833 ps). The flops join one
  scan chain ahead of the nearest register-map flop: chain 3 grows from 565 to 568 flops at 943 ps
  (ahead of ``u_regs.u_lost_sets.count[0]``), chain 2 from 566 to 569 at 833 ps (ahead of
  ``u_regs.u_uncorrectable.count[5]``). Each new flop has only an inverted output, so those chains change
  polarity: chain 3 at 943 ps now shifts its data straight, and chain 2 at 833 ps inverted. Test
  patterns of release 1.0 or 1.1 do not apply to these chains unchanged.
* The GDS and SPEF change inside the bank only. The top's wires that run inside the bank's outline, on
  M2 to M6 along its edges, were obstructions to the ECO's router, and the slice's routing check passes
  against the ECO'd abstract in both grades.


Release 2.0, the second base
============================

Release 2.0 has release 1.2's function and registers, laid out afresh at every level of both grades with spare cells (plan, section Release 2.0, the second base). ``make signoff BASE=2`` and ``make signoff BASE=2 GRADE=1200`` build it in ``build/base2/`` and ``build/1200/base2/`` and judge the second base's configurations (``signoff/LEVEL_base2.toml``, ``signoff/LEVEL_1200_base2.toml``). ``make handoff BASE=2 [GRADE=1200]`` writes its hand-off set under ``build/base2/handoff/`` or ``build/1200/base2/handoff/``, with the files of the section Hand-off views and each level's spare list.

What an integrator swaps
------------------------

* Outlines, pins and port budgets are the releases'. Every pin of both partitions stands in the DEF at the release's position, on the release's layer and with the release's size, in both grades, since both place them from the release pin file with the floorplan. The abstracts' pin ports also carry the routed wire on the pin's own layer next to the pin shape, whose length follows the routing inside the partition, as it did between releases 1.0 and 1.1 (``make view-diff BASE=2``: at 943 ps 181 of the bank's 321 pins and 280 of discovery's 438 have such a stub of other length). Their obstructions change everywhere, since every level is laid out afresh.
* The Liberty views change throughout. Against release 1.0 at 943 ps, 284 of the bank's 319 timed pins move by more than 2 ps at SS (268 at FF) and 385 of discovery's 436 (378). The largest moves are output transitions at loads past the pins' limit (up to 128 ps on the bank's ``scan_out[2]`` and 340 ps on discovery's ``dq_presence[3]`` at FF), and the largest constraint move is 70.8 ps on the bank's ``rg_req`` setup at SS. Release 1.2's discovery is release 1.0's, and its bank is release 1.0's with the ECO's cells, whose arcs differed from 1.0's mostly at the register port (section Release 1.2, the drop limit). The slice's sign-off and flat timing read the second base's views. At 833 ps against release 1.1, 284 of the bank's 319 pins and 390 of discovery's 436 move by more than 2 ps at SS, and 157 and 262 pins carry a stub of other length.
* The netlists hold the spare cells (below) and the drop limit's three flops in each bank, synthesized with the rest, and the chains are stitched afresh.

Scan chains
-----------

Each level stitches its own flops afresh, in the netlist's order as release 1.1's partitions and every top (section Scan chains), so the chains' lengths, order and polarity are those of the second base's layout. Test patterns of the releases do not apply unchanged. The spare flops stand on no chain.

.. list-table:: Scan chains of the second base (run 26; the same in both grades)
   :header-rows: 1
   :widths: 18 20 32 30

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Flops a chain
     - Inverting
   * - 3:0, 7:4, 11:8, 15:12
     - ``u_bank0`` to ``u_bank3``
     - 567, 567, 567, 565
     - all (releases: bits 3, 7, 11 and 15 only)
   * - 23:16
     - ``u_discovery``
     - 543 on bits 16 to 22, 539 on bit 23
     - all
   * - 27:24
     - top
     - 183, 183, 183, 180
     - bits 24 to 26

The 14,133 scan flops are 4 x 2,266 in the banks (the drop limit's three flops each among them), 4,340 in discovery and 729 in the top, besides the spare flops. ``make scan-shift`` shifted a pattern through all 28 chains of each grade's routed slice with no wrong bit (run 26). Inside each bank the flow's chain trace finds the same lengths and polarity in both grades.

Spare cells
-----------

Each cluster holds 14 spare cells and a tie-low cell of its own: one ``SDFHx1_ASAP7_75t_R``, one ``INVx1``, three ``NAND2x1``, three ``NOR2x1``, two ``AO22x1``, one ``XOR2x1`` and three ``BUFx2``, all RVT. Every input is tied low to the cluster's net ``spare_cNN_tie_lo``, the flop's D, SI, SE and CLK among them, and every output is open. The cells are named ``spare_cNN_KIND_I`` (for example ``spare_c03_nand2_1``), the tie cell ``spare_cNN_tie``. Gates, buffers and tie cells are dont_touch in the routed databases; the flops are not. The hand-off carries each level's list as ``LEVEL_spares.csv`` (instance, cell, lower left corner in um, orientation), written from the routed DEF by the spare check.

.. list-table:: Spare cells on the routed layouts (run 26; 15 cells a cluster, the tie cell included)
   :header-rows: 1
   :widths: 16 12 12 14 16 14 16

   * - Level, grade
     - Clusters
     - Cells
     - Share of cells, of cell area
     - Farthest register from its nearest cluster
     - Four clusters within
     - Utilization with them
   * - ``sf_bank``, 943 ps
     - 14
     - 210
     - 1.60%, 1.18% (22.9 um2)
     - 18.4 um
     - 52.6 um
     - 51.9%
   * - ``sf_discovery``, 943 ps
     - 15
     - 225
     - 1.14%, 0.78% (24.5 um2)
     - 18.3 um
     - 56.1 um
     - 58.4%
   * - ``sf_slice``, 943 ps
     - 9
     - 135
     - 1.88%, 1.73% (14.7 um2)
     - 18.6 um
     - 114.8 um
     - 78.8% of the L
   * - ``sf_bank``, 833 ps
     - 14
     - 210
     - 1.55%, 1.15% (22.9 um2)
     - 18.7 um
     - 53.1 um
     - 52.4%
   * - ``sf_discovery``, 833 ps
     - 17
     - 255
     - 1.27%, 0.87% (27.8 um2)
     - 18.1 um
     - 49.2 um
     - 58.7%
   * - ``sf_slice``, 833 ps
     - 9
     - 135
     - 1.68%, 1.64% (14.7 um2)
     - 20.8 um
     - 85.8 um
     - 78.9% of the L

The bar is 30 um to the nearest cluster, and the spare check fails above it. The top's registers stand in a few groups along the L, so a change there that needs four clusters reaches further than in a partition.

A metal-only ECO takes a spare input off the tie net and onto its new net, and connects the output. A spare flop used as a register hangs its CLK on a leaf net of the register tree that the root drives through clock buffers alone, as release 1.2's ECO did, and can be stitched into the nearest chain by its SI and SE, which moves that chain's length and polarity. The spare buffers serve as delay cells on hold paths. The spares serve changes to logic that exists once or a few times; a change replicated in discovery's 24 trackers or 32 hold entries is a base-layer change.

Layout changes
--------------

* Discovery keeps its top row, under the pin edge, free of cells in both grades (placement blockages between the row's end caps and tap cells). Discovery drops 0.18% at VDD at 833 ps (release 1.1: 0.67%, with the clock root's pad buffers in that row) and 0.20% at 943 ps (release 1.0: 0.13%); in both grades the worst point is now a clock leaf buffer inside the die (run 26).
* The 833 ps top repairs hold by class: 15 ps everywhere, 27 ps on the data, snoop, scan-enable and reset inputs, 35 ps on ``scan_in``, 55 ps on the outputs, and 22 ps on its own stitched scan inputs, each of which repair leaves under it gets a delay buffer ahead of it (named ``scan_holdN``). Hold buffers take 7.1% of the top's cell area at 833 ps, 612 from repair and 182 from the scan-input class (release 1.1: 8.9%, all from repair), and flat hold at FF is +14.9 ps (release 1.1: +14.8 ps), inside ``u_bank2`` (``u_update.rs_holders[6]`` to ``[7]``, the bank's own worst hold path) (run 26).
* Discovery repairs hold with 18 ps in hand at 833 ps (15 ps before).
* In shift, ``rst_n`` reaches ``bank_rst_n`` through the reset synchronizer's test-mode bypass. Repair now holds that path in both grades; in the first build it had fallen to +0.6 ps at FF (run 25).
* The bank's SRAM clock branches may tap any of the 64 tree buffers nearest the pin (16 before), which brought the 833 ps bank's meta SRAM to its aim (run 25).


Release 2.1, the first error in metal
=====================================

Release 2.1 changes two registers in metal alone on the second base of both grades. Each bank's ``LAST_ERROR`` (units 1 to 4, offset 0x18) keeps the first tag error since it was last cleared, with ``VALID`` in bit 31 and ``OVERFLOW`` in bit 30, and any write to it clears it. ``ID`` (unit 0, offset 0x00) reads 0x5F5F_0002 (interface document, sections Register port and Error log). No port, pin, budget, clock or base layer changes, and discovery keeps its 2.0 layout, views and runs. At commit ``6e4eacd``, ``make signoff BASE=2 ECO=eco2 [GRADE=1200]`` builds the ECO in ``build[/1200]/base2/eco2/`` and ``make handoff BASE=2 ECO=eco2 [GRADE=1200]`` writes its hand-off set under ``build[/1200]/base2/eco2/handoff/``. Release 3.0 carries the change in its base layers, so later commits keep the ECO's scripts outside the build.

What an integrator swaps
------------------------

* The bank's netlist, SPEF, GDS and Liberty views, and the slice's netlist, SPEF and GDS. Cells, their places, M1 and every layer under it are the second base's, so the abstracts' pins and outlines do not change. The new wires run inside the outlines. In run 27 they changed V1 to M6 of the bank, since nets that lose a pin are routed anew and two kept nets branch from M4, so the release is not yet the plan's four-mask change (section Masks below).
* Release 2.1 uses 22 of the bank's spare cells and 3 of the top's, listed with their functions and pins in the Release 2.1 spare mapping document. The hand-off's spare lists gain a ``used`` column.
* Software must clear ``LAST_ERROR`` after reading it to see the next error.

Scan chains
-----------

The two spare flops that hold ``VALID`` and ``OVERFLOW`` join the bank's chain that holds the error log's fields, between ``last_set[7]`` and ``last_uncorrectable``, in metal. They take that link's scan enable and the clock leaf that clocks the fields (``clknet_leaf_7_clk`` at 943 ps, ``clknet_leaf_6_clk`` at 833 ps). The chain grows from 567 to 569 flops and keeps its polarity, since the two flops invert twice. Test patterns of that chain in every bank change with it. The top's chains do not change.

Masks
-----

A metal ECO is priced by the masks it changes. The plan allows V1, M2, V2 and M3. Each level's mask list, from a layer-by-layer comparison of the 2.0 and 2.1 GDS, is in the hand-off (``LEVEL_masks.csv``) and in the run record of release 2.1. Run 27 at 943 ps found ten changed masks at the bank and at the slice (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), which the next ECO round must bring down.


Release 3.0, the third base
===========================

Release 3.0 has release 2.1's function and registers with the mended parking order after a reinstall (interface document, section A request just after a reinstall; plan, section Release 3.0, the third base), synthesized and laid out afresh at every level of both grades. ``ID`` (unit 0, offset 0x00) reads 0x5F5F_0003. ``make signoff BASE=3 [GRADE=1200]`` builds it in ``build[/1200]/base3/`` and judges ``signoff/LEVEL[_1200]_base3.toml``, and ``make handoff BASE=3 [GRADE=1200]`` writes its hand-off set under ``build[/1200]/base3/handoff/``, with the files of the section Hand-off views and each level's spare list.

What the LLC sees
-----------------

* Every request to a line accepted up to 4 cycles after the response of its tracker's last reinstall or replay is parked and answered with ``discovered`` = 1, and one accepted 5 cycles after it is parked unless it waits for its bank slot. Releases 1.0 to 2.1 parked the first of these and could answer a later one first; release 3.0 answers a cluster's evict and its following read of the line in their order.
* A discovery tracker closes 1 cycle later than in release 2.1 after its last reinstall or replay, and not while a park that its match produced is on its way. A tracker returns to the credit that much later, and a request of the line accepted in that cycle is parked. Requests that meet no discovery in flight keep the 9-cycle bound; the bench's round-robin workload runs at 1000 requests per 1000 cycles, with DROP_LIMIT = 0 too (release 2.0: 999).

What an integrator swaps
------------------------

* Every file of every level: netlists, SPEF, GDS, abstracts and Liberty views, since every level is laid out afresh. Outlines, pins (positions, layers, sizes and order) and port budgets are the releases'.
* Against the second base at 943 ps (``scripts/view_diff.py`` on both bases' routed views, run 29), 162 of the bank's 321 abstract pins and 285 of discovery's 438 are reshaped in place (a routed stub of other length at the same pin), and the obstructions change. In the Liberty views, 281 of the bank's 319 timed pins move by more than 2 ps at SS (274 at FF) and 389 of discovery's 436 (364). The largest moves are output transitions of the scan outputs (124 ps on the bank's ``scan_out[2]`` and 244 ps on discovery's ``scan_out[0]`` at SS).
* Release 2.1's metal ECO is not taken: the error log's logic and its two flops in each bank are synthesized with the rest, and every spare cell stands as inserted.

Scan chains
-----------

Each level stitches its own flops afresh in the netlist's order, as in release 2.0. Discovery has 72 flops more (the trackers' park counts), so its chains change length and polarity; test patterns must be taken from the third base's netlists.

.. list-table:: Scan chains of the third base (run 29; the same in both grades)
   :header-rows: 1
   :widths: 18 20 32 30

   * - ``scan_in``, ``scan_out`` bits
     - Chains of
     - Flops a chain
     - Inverting
   * - 3:0, 7:4, 11:8, 15:12
     - ``u_bank0`` to ``u_bank3``
     - 567, 567, 567, 567
     - all
   * - 23:16
     - ``u_discovery``
     - 552 on bits 16 to 22, 548 on bit 23
     - none (release 2.0: all)
   * - 27:24
     - top
     - 183, 183, 183, 180
     - bits 24 to 26

The 14,213 scan flops are 4 x 2,268 in the banks (release 2.1's two error-log flops each among them), 4,412 in discovery and 729 in the top, besides the spare flops. ``make scan-shift`` shifted a pattern through all 28 chains of each grade's routed slice with no wrong bit (run 29).

Spare cells
-----------

.. list-table:: Spare cells on the routed layouts (run 29; 15 cells a cluster, the tie cell included)
   :header-rows: 1
   :widths: 16 12 12 14 16 14 16

   * - Level, grade
     - Clusters
     - Cells
     - Share of cells, of cell area
     - Farthest register from its nearest cluster
     - Four clusters within
     - Utilization with them
   * - ``sf_bank``, 943 ps
     - 14
     - 210
     - 1.57%, 1.17% (22.9 um2)
     - 18.1 um
     - 53.1 um
     - 52.1%
   * - ``sf_discovery``, 943 ps
     - 16
     - 240
     - 1.21%, 0.83% (26.1 um2)
     - 18.2 um
     - 47.9 um
     - 58.5%
   * - ``sf_slice``, 943 ps
     - 13
     - 195
     - 2.64%, 2.43% (21.2 um2)
     - 18.6 um
     - 81.2 um
     - 78.9% of the L
   * - ``sf_bank``, 833 ps
     - 14
     - 210
     - 1.55%, 1.15% (22.9 um2)
     - 18.3 um
     - 49.1 um
     - 52.3%
   * - ``sf_discovery``, 833 ps
     - 18
     - 270
     - 1.31%, 0.91% (29.4 um2)
     - 18.1 um
     - 47.5 um
     - 59.9%
   * - ``sf_slice``, 833 ps
     - 11
     - 165
     - 2.15%, 2.04% (18.0 um2)
     - 18.6 um
     - 95.0 um
     - 78.9% of the L

Clusters, cells and their use are as in release 2.0 (section Release 2.0, the second base, Spare cells).


Hand-off views
==============

``make handoff`` builds every level from the checkout and gathers the set below under ``build/handoff/LEVEL/`` (``build/1200/handoff/LEVEL/`` with ``GRADE=1200``), with the flat reports under ``build/handoff/reports/``. It runs ``make final views`` for each partition, the top from ``top-synth`` to ``top-finish`` and ``top-typical-views``, then ``flat-views flat-timing`` and ``shares`` at every level. Three steps of its own follow: ``handoff-slice-views`` writes the slice's timing models, ``handoff-sdc`` writes the stand-alone constraints and ``handoff-gather`` copies the files and checks them. Flat timing and the shares are reported and do not stop the hand-off, so a set can go out from the best routed database while sign-off items are open. A report that is missing, or holds no verdict, fails the gather.

.. list-table::
   :header-rows: 1
   :widths: 22 28 26 24

   * - File
     - Made by
     - Checked by the hand-off
     - Not checked by the hand-off
   * - ``LEVEL.odb``
     - ``make final`` (``build/LEVEL/final.odb``), for the slice ``make top-finish``
     - present
     - content, which sign-off checks on the DEF and GDS of the same run
   * - ``LEVEL.gds``
     - ``make final``, for the slice ``make top-finish``, which merges both partitions' GDS
     - the slice's GDS holds ``sf_bank`` and ``sf_discovery``
     - DRC and LVS, which sign-off runs
   * - ``LEVEL.lef`` (partitions)
     - ``make views``, ``flow/common/views.tcl`` on the routed database
     - holds cut-layer obstructions
     - against the GDS. The top's routing on it and the merged GDS's DRC are the test
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - partitions ``make views``, the slice ``make handoff-slice-views`` (``flow/sf_slice/slice_view.tcl``), one corner a session
     - cell name is the level, ``nom_voltage`` is the corner's (0.63 V, 0.77 V)
     - arcs against the flat netlist
   * - ``LEVEL_typical.lib``
     - partitions ``make top-typical-views``, the slice ``make handoff-slice-views``
     - as above, 0.70 V
     - as above
   * - ``LEVEL.v``
     - ``make final``, for the slice ``make top-finish``
     - holds scan flops
     - the scan shift and equivalence, which ``make scan-shift`` and ``make equivalence`` run
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - ``make final``, for the slice ``make top-finish``. One extraction under both names, linked
     - ``*DESIGN`` is the level
     - corner by corner, since ASAP7 has one set of extraction rules
   * - ``LEVEL_MODE_CORNER.sdc``, ``MODE`` ``func`` or ``shift``, ``CORNER`` ``slow`` or ``fast``
     - ``make handoff-sdc``, ``flow/common/handoff_sdc.tcl`` on the routed database and its SPEF
     - read back in a new session, alike in worst setup and hold slack and in the slack sum over every endpoint. No ``source`` command and no ``/opt/signoff``
     - at the typical corner, for which none is written
   * - ``reports/flat_MODE_CORNER.log``
     - ``make flat-timing``, ``scripts/flat_timing.tcl``
     - holds a ``FLAT PASS`` or ``FLAT FAIL`` verdict
     -
   * - ``reports/shares_LEVEL.log``
     - ``make shares``, ``scripts/level_shares.tcl`` on the final DEF
     - holds the hold-buffer share
     -

The flat logs give the worst setup and hold slack with the three worst paths of each, the insertion delay and skew over every flop and SRAM clock pin, and each instance's tap and SRAM-pin latency against its partition's assumption. The shares logs give the hold buffers' share of cell area and the SLVT share at each level.

A partition's abstract holds its outline, its signal pins on M5 and obstructions up to its top layer (bank M6, discovery M5). Shapes within 1 um of the edge are written as drawn, and the interior of each layer is closed.

Each Liberty view is written in a session that holds its own corner alone, from the routed database and its SPEF, with the functional constraints less their driving cells and with the test inputs free, so that the models keep the shift arcs. The slice's models see the partitions as cells of their views at the same corner. They leave out the ``rst_n`` bounds of ``func.sdc``, which have ``-through`` or ``-to``, so the model is tighter than the layout on ``rst_n``. The SRAMs have typical views only, so every figure through an SRAM is an estimate.

The project's constraints count the port budgets from the register nearest the mean clock arrival, which the sign-off installation's procedures find. ``handoff-sdc`` reads them on the routed database with the clock propagated and writes what they set, so the budgets stand as delays with a ``-reference_pin``. Every level has one SDC for each mode and sign-off corner, because a partition's tap latency differs between SS and FF and the reference register is the one nearest that corner's mean. The partitions' assumed latencies (``tap_latency_ss`` and the rest) and the timer setting ``sta_preset_clear_arcs_enabled`` are Tcl variables that the writer drops, and they are carried over from the source file as written. Values are in ps and fF. A grep for the plain word "source" cannot be the check, because ``set_clock_latency -source`` and the ``dq_source`` and ``sm_source`` ports contain it. The check looks for ``source`` as a command and for ``/opt/signoff``. ``make handoff-sdc-broken`` shows it flagging ``constraints/sf_bank/func.sdc``, and the read-back rejecting an SDC without its late derate.

The release set comes from run 14. Its ``make signoff`` built every level, the flat run and the shares from a clean checkout with an empty build folder, and ``make handoff-slice-views handoff-sdc handoff-gather`` then ran on that build. Every file above was written, all twelve constraint sets read back alike, and the gather's checks passed. ``make handoff`` as a single command laid the top out again on that build, because the top's stages then carried no content stamps and ran on every call. They carry stamps now, and ``make handoff`` ran as one command on the signed-off builds of both grades (runs 18 and 19): every stage of every level was up to date, nothing was laid out again, all twelve constraint sets of each grade read back alike and the gather's checks passed. During development the gather failed once on a bank abstract written before the cut obstructions, as it should.


What the views leave out
========================

The views describe the slice as built, with these gaps:

* SRAM timing. The SRAMs have typical timing views only, which every timing run derates by 10% either way at both corners. Every slack through an SRAM, in a bank's Liberty and in the flat run alike, is an estimate.
* SRAM power. Sign-off counts each SRAM at the specification's estimate (6 mW per 256x128, 2 mW per 256x32; 6.8 and 2.3 mW in the 1.2 GHz grade) on top of the power that its Liberty gives. Of a bank's 34.4 mW on the workload (run 11), 32.0 mW is SRAM power counted so, 20.0 mW of it from the estimates. The bank's power, the slice's and every IR drop that includes them are estimates.
* Reset bounds. The slice's Liberty models leave out the ``rst_n`` bounds of the functional constraints (section Port budgets), because those use ``-through`` and ``-to``. A chip run on the models must bound ``rst_n`` itself.
* Parasitics. ASAP7 has one set of extraction rules, so one SPEF serves both corners under two names.
* Constraints. SDC is written for SS and FF in each mode. The typical corner has Liberty views but no SDC.

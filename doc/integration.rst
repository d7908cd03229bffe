=================
Integration notes
=================

The slice is delivered as three hardened levels. ``sf_bank`` is placed four times and ``sf_discovery`` once inside ``sf_slice``. The slice is L-shaped, with a bounding box of 359.37 x 362.61 um and the notch corner at (123.39, 124.47) um. The notch at the top right, 235.98 x 238.14 um or 43% of the box, is left to the LLC data-array partition, and the L itself covers 74,115 um2. Coordinates below are in um from the lower-left corner of the bounding box and are taken from the final DEFs.


Levels and instances
====================

A bank is 113.40 x 114.48 um (12,982 um2) and discovery is 73.98 x 73.71 um (5,453 um2). Each instance is placed with its lower-left corner as given below. ``u_bank2`` and ``u_bank3`` are mirrored about the x axis (MX, written FS in DEF), so that their pins face the notch edge.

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
     - (0, 124.47)
     - R0
     - bottom, facing the elbow
   * - ``u_bank1``
     - ``sf_bank``
     - (0, 248.13)
     - R0
     - bottom, facing ``u_bank0``
   * - ``u_bank2``
     - ``sf_bank``
     - (123.552, 0)
     - MX
     - top, facing the notch edge
   * - ``u_bank3``
     - ``sf_bank``
     - (245.808, 0)
     - MX
     - top, facing the notch edge

The banks of the left arm are 9.18 um apart and those of the bottom arm 8.86 um apart. ``u_bank0`` and ``u_bank2`` stand 9.99 um from the notch, and that strip of the top runs along both inner edges of the notch. It holds the request and response pins with their registers, the clock trunk and, in the bottom arm, the buses of ``u_bank3``. The rest of the top's logic sits in the elbow beside ``u_discovery``.


Clock
=====

The slice's ``clk`` pin is at the notch's inner corner. Each partition has its ``clk`` pin at the middle of its pin edge, so the taps of ``u_bank0`` and ``u_bank2`` are about 67 um from the pin, that of ``u_discovery`` about 138 um and those of ``u_bank1`` and ``u_bank3`` about 190 um. The top's trunk runs from the corner up the left arm and along the bottom arm's strip, and the near taps are padded to match the far ones.

Each partition's constraints assume that the clock reaches its ``clk`` port (the tap) 260 ps after the slice's ``clk`` pin at SS, and 148 ps (bank) or 147 ps (discovery) at FF. A bank also assumes its SRAM clock pins at 501 ps at SS and 298 ps at FF from the slice's pin, which is the tap plus its own tree to the SRAMs. The flat run on the routed views of every level must land within 20 ps of each assumption, at every instance and both corners. The table gives the assumption and the flat figure, in ps.

.. list-table:: Assumed and flat clock arrival
   :header-rows: 1
   :widths: 16 18 24 18 24

   * - Instance
     - Tap, SS
     - SRAM pins, SS
     - Tap, FF
     - SRAM pins, FF
   * - ``u_bank0``
     - 260 / 252.7
     - 501 / 498.2 to 511.0
     - 148 / 146.7
     - 298 / 296.7 to 307.0
   * - ``u_bank1``
     - 260 / 257.3
     - 501 / 502.8 to 515.7
     - 148 / 151.9
     - 298 / 301.8 to 312.1
   * - ``u_bank2``
     - 260 / 248.5
     - 501 / 493.8 to 506.7
     - 148 / 143.2
     - 298 / 293.1 to 303.4
   * - ``u_bank3``
     - 260 / 247.6
     - 501 / 493.2 to 506.1
     - 148 / 146.2
     - 298 / 296.2 to 306.4
   * - ``u_discovery``
     - 260 / 248.1
     - no SRAMs
     - 147 / 145.5
     - no SRAMs

Every figure lies within 20 ps of its assumption. The taps are aimed at 253 to 256 ps at SS, a few ps under the assumption, because flat a bank's latest flops arrive up to 266 ps after its tap and are meant to stay within 520 ps of the pin. The route moves a tap by a few ps from its aim. ``u_bank1``'s tap landed at 257.3 ps, and its latest flop sets the slice's insertion delay.

.. list-table:: Flat run, routed views of every level
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - Insertion delay, latest flop or SRAM pin
     - 520.9 ps
     - 312.1 ps
     - 595 ps
   * - Skew, SRAM pins included
     - 92.5 ps
     - 67.7 ps
     - 100 ps
   * - Setup slack, ``func``
     - +11.1 ps
     - +210.8 ps
     - 0
   * - Hold slack, ``func``
     - +30.3 ps
     - +4.1 ps
     - 0
   * - Setup slack, ``shift``
     - +1,574.2 ps
     - +1,755.3 ps
     - 0
   * - Hold slack, ``shift``
     - +30.3 ps
     - +4.1 ps
     - 0

The SRAMs have typical timing views only, which the flat run derates by 10% either way at both corners, as the banks' own constraints do. The slack of paths through an SRAM is therefore an estimate.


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
* A site is used only where its pad lies inside the L (359.37 x 362.61 um outline, notch from (123.39, 124.47) um) and its strap runs under the whole pad. The bottom arm's M9 straps stop 1 um below the notch.
* Each bump feeds its own rail at three points on its M9 strap: the M8 and M9 crossing under the pad, and 6 um either side of it along the strap.

This gives 57 VDD and 58 VSS bumps. Every bump lands on a crossing of its own rail, so its current goes straight down the via array into M8. M9 is thin in this kit (1.6 um straps at 0.4 ohm a square, 0.25 ohm per um), and a bump that lands between crossings drives its whole current along the strap first. The script ``flow/sf_slice/bump_sites.py`` prints the source points, which sign-off takes as the top's power sources. The top's drop from them is held to its 2% share of the limit.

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


Hand-off views
==============

The hand-off target of the Makefile gathers the views below for each level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - ``sf_bank``, ``sf_discovery``
     - ``sf_slice``
   * - GDS of the routed level
     - yes
     - yes, with the partitions merged in
   * - Gate-level netlist
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - DEF
     - no
     - yes
   * - LEF abstract
     - yes
     - no
   * - Liberty timing views, slow (SS) and fast (FF)
     - yes
     - no
   * - Constraints, ``func`` and ``shift``
     - yes
     - yes

* Each level has one SPEF, which serves both corners because ASAP7 has one set of extraction rules.
* A partition's abstract holds its outline, its signal pins on M5 and obstructions up to its top layer (bank M6, discovery M5). Shapes within 1 um of the edge are written exactly, and the interior of each layer is closed. Obstruction shapes that touch a signal pin on its layer are left out, so that a wire ending on the pin does not read as a line end against foreign metal.
* Each Liberty view is written from the routed database and its SPEF, in a session with only its own corner loaded, from the constraints without their driving cells, so that the clock-to-output arcs are those of its corner.
* A typical (TT) view of each partition is also written from the routed database, for the slice's sign-off at the typical corner. It is not part of the hand-off set.
* Constraints are in ps and fF. They take the mean clock arrival from the sign-off installation's SDC procedures, which must be present where they are read.

The Liberty views model a level as a block for the level above it, and leave out the paths inside it. The reference for the slice is the flat run. It reads the top's netlist and each partition's netlist, links the top, reads the top's SPEF and each partition's SPEF once for each of its instances (with the instance path), and then the top's constraints, in each mode at each corner. The clock assumptions and port budgets above are checked in that run.

=================
Integration notes
=================

The slice is delivered as three hardened levels. ``sf_bank`` is placed four times and ``sf_discovery`` once inside ``sf_slice``, which is L-shaped and leaves the notch at the top right to the LLC data-array partition. Coordinates below are in um from the lower-left corner of the slice's bounding box (375 x 375 um), and are the first cut from the plan's floorplan.


Levels and instances
====================

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 14 32

   * - Instance
     - Module
     - Lower-left corner
     - Orientation
     - Pin edge
   * - ``u_bank0``
     - ``sf_bank``
     - (2, 130)
     - R0
     - bottom, facing the elbow
   * - ``u_bank1``
     - ``sf_bank``
     - (2, 257)
     - R0
     - bottom, facing ``u_bank0`` across a 9 um channel
   * - ``u_bank2``
     - ``sf_bank``
     - (130, 2)
     - MX
     - top, facing the notch edge
   * - ``u_bank3``
     - ``sf_bank``
     - (257, 2)
     - MX
     - top, facing the notch edge
   * - ``u_discovery``
     - ``sf_discovery``
     - (2, 2)
     - R0
     - left for the snoop ports, top and right for the rest

Banks are 118 x 118 um and discovery is 75 x 75 um until the first synthesis sets their sizes. A 10 um strip of the top runs along each inner edge of the notch, beside the banks. It holds the request and response pins with their registers, the clock trunk and, in the bottom arm, the buses of ``u_bank3``.


Clock
=====

The ``clk`` pin is at the notch's inner corner, (130, 130). Each bank has its ``clk`` pin at the middle of its pin edge, so the taps of ``u_bank0`` and ``u_bank2`` are 69 um from the pin and those of ``u_bank1`` and ``u_bank3`` are 196 um away. The top's trunk runs from the corner up the left arm and along the bottom arm's strip, and the near taps are padded to match the far ones.

Each partition's constraints assume the latencies below at SS, taken from its own tree. The tap is 260 ps from the slice's ``clk`` pin. A bank's SRAM clock pins are at 497 ps from that pin, which is the tap plus 236.8 ps of the bank's own tree. The FF figures are still being measured. The flat run must land within 20 ps of the assumption at every instance and both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 12 11 11

   * - Instance
     - Tap, SS
     - Flops from the tap, SS
     - SRAM pins from the ``clk`` pin, SS
     - FF
     - Flat, SS
     - Flat, FF
   * - ``u_bank0``
     - 260 ps
     - 240 +- 10 ps
     - 497 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank1``
     - 260 ps
     - 240 +- 10 ps
     - 497 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank2``
     - 260 ps
     - 240 +- 10 ps
     - 497 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank3``
     - 260 ps
     - 240 +- 10 ps
     - 497 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_discovery``
     - 260 ps
     - 240 +- 10 ps
     - no SRAMs
     - to be measured
     - from the flat run
     - from the flat run

The top's own flops are held to 500 +- 20 ps from the ``clk`` pin.


Port budgets
============

Every boundary signal is registered on both sides, so each crossing is one register-to-register cycle with the top's wire in the middle. A partition's budget is the part of the 943 ps cycle that it keeps for itself, counted from the mean clock arrival at its registers. The figures are set in each partition's constraints.

.. list-table:: ``sf_bank``
   :header-rows: 1
   :widths: 40 10 25 25

   * - Signals
     - Dir
     - Budget inside, SS
     - Budget inside, FF (hold)
   * - ``lk_*``
     - in
     - from constraints
     - from constraints
   * - ``mt_*``
     - in
     - from constraints
     - from constraints
   * - ``rs_*``, ``init_done``
     - out
     - from constraints
     - from constraints
   * - ``rg_req``, ``rg_write``, ``rg_addr``, ``rg_wdata``
     - in
     - from constraints
     - from constraints
   * - ``rg_ack``, ``rg_rdata``
     - out
     - from constraints
     - from constraints
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - from constraints
     - from constraints

.. list-table:: ``sf_discovery``
   :header-rows: 1
   :widths: 40 10 25 25

   * - Signals
     - Dir
     - Budget inside, SS
     - Budget inside, FF (hold)
   * - ``sm_*``, ``nt_*``, ``dq_ready``
     - in
     - from constraints
     - from constraints
   * - ``mt_*``, ``dq_*``, ``free_*``
     - out
     - from constraints
     - from constraints
   * - ``snoop_valid``, ``snoop_data``
     - out
     - from constraints
     - from constraints
   * - ``snoop_ready``, ``snoop_rsp_valid``, ``snoop_rsp_data``, ``slice_id``
     - in
     - from constraints
     - from constraints
   * - ``rg_*``
     - both
     - from constraints
     - from constraints
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - both
     - from constraints
     - from constraints

The ``mt_*`` bus is the longest crossing. It runs from ``u_discovery`` in the elbow to the far banks, up to about 320 um of top wire in one cycle.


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

Each level is delivered with these views:

* GDS of the routed level. The top's GDS contains the partitions merged in.
* LEF abstract of each partition: outline, pins on their layers (bank M5, discovery M4 and M5), and obstructions up to the partition's top layer (bank M6, discovery M5).
* Liberty timing views of each partition, one for SS and one for FF. Each view is written in a session with only its own corner loaded, from constraints without a driving cell on the clock port, so that the clock-to-output arcs are those of its corner.
* Gate-level netlist of each level.
* SPEF of each level at each corner.
* Constraints for each level in the ``func`` and ``shift`` modes, in ps and fF.

The Liberty views model a level as a block for the level above it, and leave out the paths inside it. The reference for the slice is the flat run. It reads the top's netlist and each partition's netlist, links the top, reads the top's SPEF and each partition's SPEF once for each of its instances (with the instance path), and then the top's constraints, at each corner. The clock latencies and port budgets above are checked in that run.

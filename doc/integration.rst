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

M8 and M9 carry power in the top, and the package feeds them through bumps on M9. M9 runs vertically in pairs of straps, VSS and VDD 2.6 um apart, every 25 um. The bump sites follow one rule:

* Every strap pair is a bump column, at x = 8.6 + 25k um for VDD and 6.0 + 25k um for VSS (k = 0 to 14), and each site sits on the strap of its own net.
* VDD sites stand at y = 15 + 50m um and VSS sites at y = 40 + 50m um, so the two rails alternate 25 um apart along each column.
* A site is used only where its 16 x 16 um pad lies inside the L (x + 8 <= 123.39 or y + 8 <= 123.39 on the 359.37 um outline), and where its strap runs under the whole pad. The bottom arm's straps stop 1 um below the notch.
* Each used site feeds its strap at three source points, (x, y - 6), (x, y) and (x, y + 6), all under the pad.

This gives 62 VDD sites and 53 VSS sites. Each rail then has a bump every 50 um along every column, and its columns are 25 um apart. The script ``flow/sf_slice/bump_sites.py`` prints the source points, which sign-off takes as the top's power sources. The top's drop from them is held to its 2% share of the limit.

A first rule with each rail on every other column (33 VDD and 29 VSS sites) left a 4.3% drop on VSS over ``u_bank1``, where the left arm had only two VSS columns.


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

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

Each partition assumes the latencies below. At SS these are the plan's budgets. The FF figures come from each partition's own tree and are entered here when it is built. The flat run must land within 20 ps of the assumption at every instance and both corners.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 16 18 18

   * - Instance
     - Tap, SS
     - Flops and SRAM pins from the tap, SS
     - Tap and inside, FF
     - Flat, SS
     - Flat, FF
   * - ``u_bank0``
     - 260 +- 8 ps
     - 240 +- 10 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank1``
     - 260 +- 8 ps
     - 240 +- 10 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank2``
     - 260 +- 8 ps
     - 240 +- 10 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_bank3``
     - 260 +- 8 ps
     - 240 +- 10 ps
     - to be measured
     - from the flat run
     - from the flat run
   * - ``u_discovery``
     - 260 +- 8 ps
     - 240 +- 10 ps (no SRAMs)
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


Power bumps
===========

M8 and M9 carry power in the top, and the package feeds them through bumps on M9. M9 runs vertically, so we give each rail whole columns. The sites follow one rule:

* Columns stand at x = 15 + 25k um (k = 0 to 14). Even k are VDD and odd k are VSS, and each column has an M9 strap of its net along its length.
* Sites stand on every column at y = 15 + 50m um (m = 0 to 7).
* A site is used only where its 16 x 16 um pad lies inside the L, that is x + 8 <= 130 or y + 8 <= 130.
* Each used site feeds its strap at three source points, (x, y - 6), (x, y) and (x, y + 6), all under the pad.

This gives 39 VDD sites and 31 VSS sites. Each rail has a bump every 50 um along its columns, and its columns are 50 um apart. The left arm holds three VDD columns and two VSS columns, and the bottom arm five of each. The source points are passed to sign-off as the top's power sources, and the top's drop from them is held to its share of the limit given in the plan, section Power.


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

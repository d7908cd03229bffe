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

``make handoff`` builds every level from the checkout and gathers the set below under ``build/handoff/LEVEL/``, with the flat reports under ``build/handoff/reports/``. It runs ``make final views`` for each partition, the top from ``top-synth`` to ``top-finish`` and ``top-typical-views``, then ``flat-views flat-timing`` and ``shares`` at every level. Three steps of its own follow: ``handoff-slice-views`` writes the slice's timing models, ``handoff-sdc`` writes the stand-alone constraints and ``handoff-gather`` copies the files and checks them. Flat timing and the shares are reported and do not stop the hand-off, so a set can go out from the best routed database while sign-off items are open. A report that is missing, or holds no verdict, fails the gather.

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

We ran the hand-off's own steps, flat timing and the shares on copies of the routed databases of the latest top run and of the run before it. Both wrote every file above and every read-back matched. The gather failed once on a bank abstract written before the cut obstructions, as it should. ``make handoff`` as a whole, from a clean checkout, has not been run yet.

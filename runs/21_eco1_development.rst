Run 21: the drop-limit ECO on the released banks, the grade's discovery drop and the top's hold gap
=====================================================================================================

We took release 1.2's drop limit as an ECO on copies of the signed-off builds of both grades (run 18's
943 ps build and run 19's 833 ps build), with ``make eco ECO=eco1`` and ``make eco ECO=eco1 GRADE=1200``,
and judged the 943 ps bank with its ECO configuration. The bench was still the locked one, so the bench,
mutant and coverage figures here are those of the release's tests on the patched RTL.

Net query
---------

The query found every term it needs on both grades' routed netlists: the three inverted counter bits as
compare uses them, one counter-not-7 net and one counter-is-7 net (its inversion), the register access
term and the inverted reset. At 943 ps the counter-not-7 net fed an inverter (towards the saturation
event) and a NAND (the drop); at 833 ps it fed a third cell, a copy that repair had made. The self-check
compared 2,430 register inputs and outputs on 16,384 patterns with no difference. On a patch that leaves
one load on the old term it reports 35 differing registers, and on a patch with two limit bits swapped
32, so it fails as it must.

First attempts
--------------

The first patch used an AND-OR behind each old ``rg_rdata`` input and slow cells, and missed setup by
66.5 ps at ``u_regs.drop_limit[1]`` (the flow's own timing at SS)::

   rg_req (in)                 1096.3
   hold2493/Y  BUFx4           1138.1
   hold2494/Y  BUFx4           1180.2
   input191/Y  BUFx6f          1198.0
   _12868_/Y   AND3x4          1228.7   the access term
   eco1_read_select/Y  AND3x1  1271.6
   eco1_write_select/Y AND2x2  1315.8
   eco1_write_hold/Y   INVx1   1336.1
   eco1_limit_next_1/Y AO221x1 1376.2

The access term is not a register: it ANDs the ``rg_req`` port, which arrives 566 ps after the mean clock.
The decode now uses fast cells, and the hold term is a NAND beside the write select rather than an
inverter behind it. The register port's inputs also reach the new flops and ``rg_rdata`` with their
minimum input delay of 0, past the input buffers but ahead of the hold buffers that repair put on the
old branches, so hold missed by 3 to 9 ps at FF. The ECO now checks hold on every register pin whose
fan-in changed and puts a delay buffer on the input pin nearest the register, along the shortest path,
that keeps 45 ps of setup slack. A buffer on the ``rg_rdata`` input itself had cost the read path 29 ps.
Three rounds take 13 buffers at 943 ps and 12 at 833 ps, so the plan's bound on added cells went from 31
to 40. A bigger NAND in place of the read path's inverter (NAND2x2) left 3 ps less setup than NAND2x1.

The sign-off command could not read the first ECO'd netlist, because each new cell had the name of its
output net. Cells are now named ``..._cell``.

Result on the 943 ps bank
-------------------------

``signoff run signoff/sf_bank_eco1.toml`` on the ECO'd copy of run 18's bank: 28 checks passed, and only
``record`` failed (no recorded row yet). The lock check had no locked copy to read in that scratch folder.

======================  ===================  ===================
figure                  release (run 14)     ECO'd
======================  ===================  ===================
setup at SS             +29.7 ps             +12.4 ps
hold at FF              +14.1 ps             +12.9 ps
cells added             -                    36
cells removed, moved    -                    0, 0
nets rerouted           -                    65
power                   34.44 mW             34.45 mW
======================  ===================  ===================

Setup moved from +29.7 to +12.4 ps on ``rg_rdata[1]``: the read multiplexer's last inverter is replaced
by a NAND2x1 in the path from ``rg_addr``. The ``frozen`` check passed with the three new flops listed as
new clock-tree sinks, ``equiv`` and ``rtl`` proved the ECO'd netlist against the patched RTL's synthesis
and the patched RTL, and DRC, LVS, IR and the routing checks passed. Each new cell lies within 0.2 to
10.4 um of the mean of the other cells on its nets (the hold buffers the farthest).

On the 833 ps copy the ECO added 35 cells. ``--only slack,frozen,equiv,goals`` passed ``slack`` (+10.4 ps
setup against run 19's +18.4 ps, +10.2 ps hold at FF against +10.0 ps), ``frozen`` and ``equiv``.

The grade's discovery drop
--------------------------

Run 19 measured 0.67% at VDD in the grade's discovery, against 0.12% in the release. The worst instances
are the clock root's pad buffers, in the top row under the clock pin::

   clock_root_pad2981  BUFx12f  (38.18, 73.71)  0.695287 V
   clock_root_pad2982  BUFx12f  (37.21, 73.71)  0.695340 V

The grade's root has three pad buffers where the release has two, and two BUFx12f stand side by side in
the top row, drawing 18.9 uW against the release's one BUFx12f there at 7.7 uW. The top row's VDD rail
lies on the die edge (73.71 um), and the M5 VDD strap under the clock pin, at x = 38.53 um, stops at
73.55 um to keep clear of the pin shapes, so it has no via to that rail. The rail is fed from the straps
at 43.93 um and 22.22 um, which reach the edge. The next base spin should keep the root's pad buffers out
of the top row (a placement blockage one row deep under the pin edge), or let the grid carry the VDD
strap up to the top rail between the pins. Discovery is untouched by the ECO.

The top's hold gap
------------------

``make hold-gap GRADE=1200 LEVEL=sf_slice`` timed run 19's top on its global-route estimate and on its
extraction. The paths from the slice's input pins set the gap (``scan_in``, ``scan_en``, the register
port and the request inputs), because the estimate gives the long wires from the edge pins more
capacitance than extraction finds. The class table is in the integration notes, section Hold estimate
against extraction.

Not run here: the ECO'd discovery and top configurations, the own checks on the ECO's overlay, and the
patched bench. The clean builds of both grades (the next runs) rebuilt every release layout to the same
SHA-256 (``runs/release_hashes.csv``) before taking the ECO.

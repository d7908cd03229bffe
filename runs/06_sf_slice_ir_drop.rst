Run 06: sf_slice static drop on VSS
===================================

The IR check alone, with its own output folder, on the routed top of run 05::

   signoff run signoff/sf_slice.toml -j 4 --only ir --out build/sf_slice/signoff_ir

   FAIL  ir           1 of 2 items passed, 298 s
           fail drop/VSS: 2.697 % (at most 2), 18.9 mV at g_bank[3].u_bank (322.699, 81.011)
           note: static, with ideal supplies: VDD at the 186 points of power.sources; VSS at the 159 points of power.sources

Cause
-----

The drop was not local to ``u_bank3``. The mean drop over every cell pin was 8.45 mV on VSS against
1.22 mV on VDD, and filler cells far from any bank read 17 mV on VSS against 5 mV on VDD. The grid is the
same for both rails (15 M8 and 15 M9 straps each, a via array at every crossing of one net), so the extra
drop had to sit between the bumps and the grid.

It did. The VDD bump rows stood at y = 15 + 50m um, and the lowest of their three source points lies
on the VDD M8 strap at 8.6 + 25k um, right on the M8 and M9 via array. The VSS rows at y = 40 + 50m um
put all three points between the VSS M8 straps at 6 + 25k um, 3 to 10 um from the nearest crossing. The
solver's currents show it on the column at x = 81 um::

   M9  81.000  46.791  M9  81.000  47.591  2.245e-03
   ...
   M9  81.000  54.791  M9  81.513  55.259  2.245e-03

Each VSS bump pushed about 2.2 mA along 8.5 um of a 1.6 um M9 strap (0.25 ohm per um), about 5 mV, before
any of it reached M8. The largest M9 current was 5.6 mA on VSS and 1.2 mA on VDD. The bottom arm's two
VSS rows against three VDD rows, which had been blamed, add little beside this.

Fix
---

The bumps are now one regular array on a 25 um pitch, centred at (8 + 25i, 8 + 25j) um with the rails
in a checkerboard, and each bump feeds its own rail at the M8 and M9 crossing under its pad and 6 um
either side along the strap (``flow/sf_slice/bump_sites.py``, and the integration notes, section Power
bumps). The grid and the layout are unchanged, so only the IR check was run again. The pads also no
longer overhang the die's left and bottom edges, as the old VSS column at x = 6 um did.

===================  ==================  ==================
figure               before              after
===================  ==================  ==================
bumps VDD / VSS      62 / 53             57 / 58
VDD worst            7.52 mV, 1.07%      7.67 mV, 1.10%
VSS worst            18.9 mV, 2.70%      7.27 mV, 1.04%
VDD mean             1.22 mV             1.34 mV
VSS mean             8.45 mV             1.38 mV
worst place          u_bank3 (VSS)       u_bank2 (VDD)
===================  ==================  ==================

Both runs count 26 mW for each bank and 8 mW for ``sf_discovery``, the estimates in [power], so the two
patterns are compared at one power.

With the power that the partitions' whole runs measured (34.4 mW for each bank and 3.0 mW for
``sf_discovery``, now in [power]), the slice draws 143 mW::

   PASS  ir           2 of 2 items passed, 271 s

   drop/VDD  1.4471 % (at most 2), 10.1 mV at g_bank[2].u_bank (200.275, 80.895)
   drop/VSS  1.3703 % (at most 2), 9.59 mV at g_bank[2].u_bank (200.443, 81.011)

The bank's own drop is 0.47% in its run, so the slice stands at 1.92% of the 3% limit. The pending row
for VSS was removed. The drop is static, from sign-off's solver with ideal bumps. Current density was not
judged, and ASAP7 has no limit for it.

Run 04: sf_slice clock taps, skew and output hold
=================================================

Flat timing of the routed slice missed two targets::

   skew      func slow    103.6 ps, earliest u_register_port.rg_wdata[20]$_DFF_P_/CLK
   slack hold  func fast     -3.0 ps      (rsp_data[44], reference u_discovery/u_hold...request_q[0]/CLK)

Skew
----

The trunk is balanced on placement estimates right after the tree is built. The routed taps then moved
by branch, from -12 ps (bank 1, whose branch runs up the left arm on M7) to +4 ps (bank 3, along the
bottom arm on M6), so bank 3's tap came out at 264.4 ps and bank 1's at 247.7. The top's flops landed
at 486 to 500 ps, below the banks' flops, which reach 262 to 266 ps behind their tap flat (more than
the 246 ps that the banks' own tree shows, because the tap's slew is the trunk's, not the port
driver's). The latest bank 3 flop and the earliest top flop then spanned 103.6 ps with the 5% derates.

We now aim each tap at a routed figure (CLOCK_TAP_AIMS, 253 to 256 ps) and move the aim by that
branch's routed-minus-balanced offset from the earlier routes (CLOCK_ROUTE_OFFSETS). The top's flops
are aimed at 505 ps routed. The taps stand a few ps under the partitions' 260 ps so that their latest
flops stay under 520 ps. A trial with a 2 ps pad tolerance (run 4c below) put weaker trim buffers on two
branches. Their slew then lengthened bank 0's own tree by 5 ps, and its SRAM pins missed their
assumption by 0.2 ps, so the tolerance is back at 4 ps.

Output hold
-----------

The output budgets count from the mean clock arrival over the registers. Flat, that mean covers the
14,000 partition flops and the SRAM pins, about 55 ps after the top's port registers at FF. The flow
sees only the top's flops. The flow now repairs every output with 20 ps more hold than the
constraints ask (OUTPUT_HOLD_MARGIN_PS, applied after the tree only). 12 ps was not enough once the
banks' trees grew by 6 ps (-0.9 ps on rsp_data[44] against a bank 1 SRAM pin).

Figures (flat, SS unless marked)
--------------------------------

=======================  =========  =========  =========  =========
figure                   before     run 4a     run 4c     final
=======================  =========  =========  =========  =========
tap bank 0               251.5      252.8      259.3      250.8
tap bank 1               247.7      255.4      257.1      255.4
tap bank 2               256.7      254.5      256.2      249.1
tap bank 3               264.4      249.7      257.0      248.7
tap discovery            259.7      250.7      259.3      248.2
top flops                486-500    492-515    .          492-514
all sinks                424-528    492-518    .          492-519
insertion                527.8      517.8      526.2      519.1
skew                     103.6      87.4       91.4       90.3
skew FF                  72.4       64.4       68.4       66.7
hold FF                  -3.0       +11.9      +11.1      +13.5
setup                    +15.5      +15.5      +33.7      +23.5
=======================  =========  =========  =========  =========

The first column's sink range starts at an early arrival, the others give late arrivals only. Run 4a
and the final run differ in the banks' routed views, which were rebuilt in between with a longer own
tree (246 ps against 240), and the final run also has a 20% slew margin and the abstracts of run 05.
Every sink lies within 500 +- 20 ps, and every tap and SRAM pin within the 20 ps that the
specification allows around its assumption. Three taps of the final run lie 2.9 to 3.8 ps under the
plan's 252 ps. The route moves a tap by up to 4 ps from one run to the next, more than the window of
about 2 ps that the tap limit and the 520 ps ceiling on the banks' latest flops leave together, so
we kept the sinks inside 520 ps and let the taps fall short.

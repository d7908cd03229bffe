Run 10: scan_en ECO on the routed top
=====================================

Run 09 failed the electrical check on the top's scan_en tree::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 40 pins over; worst u_response_merge.merge_rsp[44]$_DFF_P_/SE 0.3613 ns (at most 0.32)

The top flow holds scan_en by case analysis, so its repair buffers that tree only through the slew margin,
and on the rebuilt placement that fell short. We fixed it by a scripted ECO on the routed database
(``make top-eco``, flow/sf_slice/eco_scan_enable.tcl). It lifts the case analysis, splits every tree net
whose slew at SS is over 260 ps into vertical strips of up to 12 loads with a buffer each, places only the
new cells, destroys the wires of the split nets alone, and routes incrementally. It then takes the flow's
final report and GDS merge. Seven BUFx4 cells went in on two nets, and the router moved the wires of four
neighbouring nets as well.

We checked the result with ``--only frozen,electrical`` and ``--only electrical,slack,routing``, and ran
flat timing and the own checks on it.

==============================  =================  =================
figure                          run 09 (no ECO)    after the ECO
==============================  =================  =================
worst SE slew, SS               361.3 ps           171.4 ps
electrical                      FAIL, 40 pins      PASS
frozen (logic, placement,       -                  PASS
clock tree, ports, pins,
outline)
router violations               0                  0
top setup slack, SS             +17.6 ps           +17.6 ps
top hold slack, FF              +13.3 ps           +13.3 ps
flat setup slack, SS            +11.1 ps           +11.1 ps
flat hold slack, FF             +4.1 ps            +4.1 ps
flat skew, SS / FF              92.5 / 67.7 ps     92.5 / 67.6 ps
hold buffers                    10.2%              10.2%
==============================  =================  =================

Not run on the ECO'd layout: DRC, LVS and the function and logic groups. Run 09 ran them on the layout
before the ECO, which differs by the seven buffers and six nets' wires.

The hold-buffer share of 10.2% misses the limit of under 10%. It rose from 9.2% when the top flow began
repairing every timed input with 10 ps of extra hold margin, after run 08 found one scan input 2.7 ps short
at FF. Applying that margin to the scan inputs alone is the next fix; it is on the pending list.

Run 11: sf_slice rebuilt on the new bank, without the scan_en ECO
=================================================================

Run 09 left three misses at the top: 58 V4 spacing markers along ``u_bank0``'s pin edge, a hold-buffer
share of 10.2% against the limit of under 10%, and a scan_en tree that only a post-route ECO (run 10)
had buffered. The bank also moved to its 112.32 um outline (bank run 11), so the top was laid out again::

   make views LEVEL=sf_discovery; make final LEVEL=sf_bank
   make top-synth top-abstracts top-floorplan top-place top-cts top-route top-finish top-typical-views
   signoff run signoff/sf_slice.toml --only drc,lvs,slack,electrical,clocks,routing,placement,macros,grid \
     -j 6 --out build/signoff/sf_slice.r11a

Hold buffers by path class
--------------------------

``make hold-classes`` classes each chain of hold buffers by the worst hold path through its first
buffer: the bus prefix of a partition pin on that path, else a port at either end, else the top's own
registers. On run 09's layout, at FF, the corner that binds every class:

===========  =======  ========  ==============
class        buffers  area      worst hold, FF
===========  =======  ========  ==============
ports        598      48.8 um2  +34.4 ps
``rs_*``     144      11.4 um2  +67.5 ps
``dq_*``     113      10.2 um2  +67.4 ps
top flops    109      8.4 um2   +35.7 ps
scan         88       7.4 um2   +27.6 ps
``snoop_*``  83       7.1 um2   +42.6 ps
``rg_*``     25       1.9 um2   +67.0 ps
credits      21       1.7 um2   +64.8 ps
total        1,181    96.9 um2  10.2% of 949.1 um2
===========  =======  ========  ==============

No class was anywhere near its 10 ps repair margin, so the buffers were not bought by hold that the
layout needed. The global route stage's log showed where they came from::

   [INFO RSZ-0046] Found 69 endpoints with hold violations.
   ...        7 |      22 |     153 |  ...  |  14.379 |   0.000 | u_register_port.wdata_q\[25\]$_DFF_P_/SI
   ...       22 |     138 |     737 |  ...  |  14.379 |   0.000 | u_register_port.wdata_q\[25\]$_DFF_P_/SI

Once the worst hold slack stood at +14.4 ps (after 153 buffers), the router's hold repair went on
padding ends that already met the margin, up to 737 buffers. The input margin of 10 ps on every input
(run 08's fix for one scan input) added about one buffer on each input bit on top.

The clock arrivals at the top's port registers were also compared: at FF the gated groups lie between
261.6 and 274.4 ps (means) and the free flops at 284.4 ps, about 13 ps apart, so the port classes pay
for that spread and for 5% OCV between two different clock pins without common path credit.

Fixes
-----

* Hold repair at the top stops at the margin (an option of the router, passed through ``REPAIR_TIMING_ARGS``,
  tools/README.rst), in the clock stage and at global route.
* The extra input hold margin applies to ``scan_in*`` alone.
* scan_en is free in the top flow (``FLOW_TEST_INPUTS_FREE``), so placement buffers its tree as the
  partitions do; the ECO stage and the ``[frozen]`` table are gone. The first try also freed test_mode:
  placement then saw ``test_mode`` reach ``snoop_valid`` through the reset bypass in one gate, a
  port-to-port path with 96 ps of budget, and missed it by 271 ps. test_mode stays held by case
  analysis in the flow, as it is at sign-off in both modes. scan_en, timed against the functional
  clock only in the flow, gets the whole cycle inside there (its real budget is in shift.sdc).
* The partition abstracts carry the partition's cuts near its edge. The first try closed every cut layer
  under and over the pin metal; the router then found no access point on 1,666 pins (DRT-0073). The
  abstracts now hold every cut of the partition within 1.2 um of its edge (V1 to V4 at the pins), so
  the router keeps its spacing from them and still drops a via on the pin where there is room.

Results
-------

::

   PASS  lvs          7 of 7 items passed, 1012 s
   FAIL  drc          3 of 4 items passed, 3978 s
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row sf_slice:drc:rule/V4.S.1-2-3: remove the row
           note: the deck ran on 260 of the die's 1296 windows; --seed draws others
   PASS  slack        42 of 42 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 76 s

The V4 markers are gone; the only DRC failure was the stale pending row, which then left the list.
scan_en's tree passes the slew limit at every corner (worst slew in the design 140 ps of 320).

=========================  ===========  ===========
figure                     run 09       run 11
=========================  ===========  ===========
top cell area              949.1 um2    839.6 um2
hold buffers (top)         1,181        327
hold-buffer share (top)    10.2%        3.4%
top setup slack, SS        +17.6 ps     +52.4 ps
top hold slack, FF         +13.3 ps     +4.1 ps
V4 markers                 58           0
scan_en ECO                needed       none
flat setup, SS             +11.1 ps     +29.9 ps
flat hold, FF              +4.1 ps      +9.0 ps
flat skew, SS              92.5 ps      94.5 ps
flat insertion, SS         520.9 ps     526.4 ps
=========================  ===========  ===========

Worst paths at the top (run 11): setup func SS ``snoop_ready`` to ``u_discovery/snoop_ready``, +52.4 ps;
hold func FF ``reg_wdata[15]`` to ``u_register_port.wdata_q[15]``, +4.1 ps; setup shift SS
``scan_in[14]`` to ``u_bank3/scan_in[2]``, +5,164 ps.

The flat skew grew by 2 ps and the latest flop (``u_bank1``) moved to 526.4 ps, so the tap aims were
recalibrated in run 12. The top's hold slack at FF fell to +4.1 ps on an input port path that global
route had left at +10 ps; run 12 takes that up.

Not checked
-----------

This was not a whole run: bench, mutants, power, IR and the levels check were left to the whole runs.
The DRC deck ran on 260 of 1,296 windows.

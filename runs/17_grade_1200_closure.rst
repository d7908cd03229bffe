Run 17: closing the 1.2 GHz grade
=================================

Each step below rebuilt the grade from the stage that its change touched (``make final views LEVEL=...
GRADE=1200``, then the top through ``flat-timing``), on one build folder, and read the worst paths of
each class again. Figures are SS setup and FF hold from the flow's final reports and from flat timing.

Steps
-----

1. **Discovery's snoop budget.** After run 16b, discovery's ``snoop_ready``, ``snoop_rsp_*`` and
   ``slice_id`` budget went from 475 to 505 ps, which counts the trunk's OCV and the slice's later mean
   arrival. Repair then swapped the RVT XOR and AND at the end of the snoop counter's path: the path
   inside discovery fell from 254 to 219 ps, and discovery's worst class ``snoop in`` stood at +9.1 ps.
   Flat setup came to +11.6 ps (a register-to-register path inside discovery), hold at FF to +10.0 ps.
2. **Hold at the top's outputs.** With 26 ps of output hold margin the register port's read data left the
   slice at +10.0 ps flat at FF, still under the release's +12.2 ps; the margin went to 30 ps.
3. **The release's outline.** Sized from the grade's netlist, discovery came out 74.52 um wide, one
   ten-site column over the release's 73.98 um; that moved 132 of the slice's own pins, which are spread
   by discovery's width. The grade now names the release's outline (``FLOORPLAN_OUTLINE``) for both
   partitions. The bank's is the same as sized, 112.32 um square, and it rebuilt identically.
4. **The release's pins.** With the outline fixed, the top placed at -129.7 ps and its global route
   failed (14,558 edges over): the pin placer follows each partition's own placement, so 317 of the
   bank's 321 pins and 434 of discovery's 438 had moved against the release, and discovery's match bus
   left from the wrong end of its edge, 665 ps of buffered wire from the banks. The grade now places the
   release's pins with the floorplan (``flow/LEVEL/pins_release.tcl``, written by ``make release-pins``
   from the 943 ps build's placed layouts). The bank's placed pins then equal the release's, one for one.
5. **Results and answers.** With the release's pins the bank's worst class was ``rs_*`` out at +2.4 ps
   against 650 ps: a register, an inverter and a buffer take 126 ps from the latest flop's clock pin,
   which arrives 38 ps after the reference with the tree's OCV. The bank's ``rs_*``, ``init_done``,
   ``rg_ack`` and ``rg_rdata`` budget and discovery's ``mt_*`` budget went to 620 ps.
6. **Top hold and discovery's tap.** Flat timing then passed setup (+21.6 ps) but left a scan path inside
   the top (``u_register_port.reg_rdata[9]`` into ``req_q``'s scan input) at +2.5 ps at FF, where the
   top's own global-route estimate had +11.4 ps; the top repairs hold with 25 ps in hand at this grade.
   Discovery's latest flop set the flat skew at 97.0 ps, so its tap is aimed at 252 ps (was 256 ps).

Result
------

=====================  ==========  ==========  ==========
figure                 sf_bank     sf_discov.  sf_slice
=====================  ==========  ==========  ==========
setup, flow's final    +9.0 ps     +12.0 ps    +22.5 ps
hold at FF, final      +10.2 ps    +14.8 ps    +23.1 ps
hold buffers           4.4%        2.0%        8.9%
SLVT cells             3.6%        10.3%       17.3%
utilization            52.3%       57.8%       78.9%
=====================  ==========  ==========  ==========

Flat, at 833 ps: setup +16.2 ps at SS in ``func`` (+1,578.7 ps in ``shift``), hold +26.1 ps at SS and
+14.8 ps at FF; insertion 519.3 ps (SS) and 305.5 ps (FF); skew 87.7 ps (SS) and 56.1 ps (FF). Taps land
at 249.8 to 256.0 ps against the assumed 260 ps at SS and 144.2 to 149.5 ps against 148 and 147 ps at FF;
the SRAM pins at 495.5 to 502.3 ps against 495 ps (SS) and 296.2 to 305.5 ps against 294 ps (FF).

Worst setup path of each class, flat at SS (``func``), after the closure::

   class                          run 16b   run 17
   port in snoop_in                 -17.9     23.0
   port in req                       18.1     48.0
   port out snoop_out                26.2     58.1
   port out reg_out                 107.4     45.6
   out of u_discovery mt             86.9     62.4
   into u_bank3 lk                   90.5     74.4
   out of u_bank3 rs                 70.7     76.7

The partitions' own worst classes after the closure (flow's final database, SS): bank register to
register +16.2 ps, ``rs_*`` out +9.0 ps, ``rg_*`` in +15.3 ps; discovery ``snoop in`` +12.6 ps,
register to register +19.1 ps, ``dq_ready`` in +22.3 ps.

The partitions' power at the grade, measured alone on the routed partitions (``signoff run ... --only
power``): sf_bank 39.0 mW (36.2 mW of it the SRAMs at the grade's estimates), sf_discovery 3.5 mW. The
slice's configuration of the grade counts these.

The tree latencies measured here are the grade's assumptions: bank flops 240.4 ps (SS) and 140.6 ps
(FF) behind the clk port, SRAM pins 235.1 and 145.8 ps, so 495 and 294 ps from the slice's pin;
discovery 239.3 and 140.4 ps.

Hold buffers by path class (``make hold-classes GRADE=1200``, chains classed by their worst path at the
corner named; every buffer counts once):

=============  =====================================  ===================
level          class: buffers (worst hold, SS / FF)   total
=============  =====================================  ===================
sf_bank        ports 319 (43.2 / 16.6 ps), registers  1,051 buffers, 4.4%
               636 (54.6 / 22.2 ps), scan 96 (37.8 /
               10.2 ps)
sf_discovery   ports 508 (55.2 / 16.8 ps), registers  711 buffers, 2.0%
               12 (52.5 / 31.8 ps), scan 191 (49.8 /
               18.4 ps)
sf_slice       ports 352, scan 439, registers 93,     947 buffers, 8.9%
               ``dq_*`` 44, ``rs_*`` 11, ``snoop_*``
               8 (classed at SS; at FF the worst hold
               is 18.4 ps on the ports, 19.1 ps on
               scan)
=============  =====================================  ===================

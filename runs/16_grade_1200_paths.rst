Run 16: where the 110 ps go at 833 ps
====================================

The 1.2 GHz grade runs the slice at 833 ps, 110 ps under the release's 943 ps, in the same outline and
with the same pins and partition footprints. This run placed all three levels with the grade's clock and
the release's floorplans and flows, read the worst path of each class at SS, and then built the grade
through to flat timing once. What it found set the grade's budgets and settings (run 17).

Run 16a: the release's flows at 833 ps, placed
-----------------------------------------------

A scratch copy of the release's commit with only the clock changed: 833 ps at every level, the slice's
port budgets of the grade (336, 415 and 442 ps) and the partitions' old split of 60% of the period outside
every pin (500 ps). Each level was placed with its release floorplan; the top read the placed partitions'
views. ``make path-classes`` (``flow/common/path_classes.tcl``) gives the worst setup path of each class
at SS with ideal clocks; share is the part of the period that the class's worst path uses (period less
slack), data the time from the launch point to the endpoint.

.. list-table:: sf_bank, placed
   :header-rows: 1
   :widths: 30 12 10 12 36

   * - class
     - slack
     - share
     - data
     - worst path
   * - register to register
     - +39.6 ps
     - 95.2%
     - 650.8 ps
     - ``u_update.cpy_way_presence`` to ``u_compare.upd_counter``
   * - into the SRAMs
     - +96.5 ps
     - 88.4%
     - 586.3 ps
     - ``u_compare.upd_way_presence`` to the meta SRAM's write data
   * - out of the SRAMs
     - +1.6 ps
     - 99.8%
     - 522.8 ps
     - tag SRAM read data to ``u_check.chk_way_single``
   * - clock-gate enables
     - +208.2 ps
     - 75.0%
     - 28.8 ps
     - ``lk_valid`` to the input gate
   * - ``lk_*`` in
     - +198.4 ps
     - 76.2%
     - 58.6 ps
     - ``lk_valid`` to ``in_valid``
   * - ``mt_*`` in
     - +226.0 ps
     - 72.9%
     - 34.7 ps
     - ``mt_pending`` to ``u_check.chk_mt_pending``
   * - ``rs_*`` out
     - +110.5 ps
     - 86.7%
     - 70.0 ps
     - ``u_sweep.init_done`` to ``init_done``
   * - ``rg_*`` in
     - +28.8 ps
     - 96.5%
     - 246.5 ps
     - ``rg_addr`` to ``u_regs.rg_rdata`` (the read multiplexer)
   * - ``rg_*`` out
     - +128.0 ps
     - 84.6%
     - 75.2 ps
     - ``u_regs.rg_ack`` to ``rg_ack``

.. list-table:: sf_discovery, placed
   :header-rows: 1
   :widths: 30 12 10 12 36

   * - class
     - slack
     - share
     - data
     - worst path
   * - register to register
     - +13.4 ps
     - 98.4%
     - 698.1 ps
     - ``u_tracker.busy`` to ``u_tracker.free_trackers``
   * - clock-gate enables
     - +159.2 ps
     - 80.9%
     - 80.0 ps
     - ``snoop_ready`` to the snoop data gate
   * - ``sm_*`` in
     - +167.1 ps
     - 79.9%
     - 95.7 ps
     - ``sm_valid`` to ``u_match.steer_valid``
   * - ``mt_*`` out
     - +131.0 ps
     - 84.3%
     - 80.2 ps
     - ``u_match.mt_pending`` to ``mt_pending``
   * - ``nt_*`` in
     - +153.4 ps
     - 81.6%
     - 86.1 ps
     - ``nt_op`` to ``u_tracker.notice_op``
   * - ``dq_*`` out, ``dq_ready`` in
     - +98.9, +76.7 ps
     - 88.1%, 90.8%
     - 78.2, 196.2 ps
     - ``u_tracker.dq_tracker`` out; ``dq_ready`` to ``u_hold.entry_free``
   * - ``free_*`` out
     - +74.7 ps
     - 91.0%
     - 133.1 ps
     - ``u_tracker.free_trackers`` to ``free_trackers``
   * - snoop out
     - +60.9 ps
     - 92.7%
     - 178.8 ps
     - ``u_snoop.snoop_valid`` to ``snoop_valid``
   * - snoop in
     - -13.2 ps
     - 101.6%
     - 286.8 ps
     - ``snoop_ready`` to the snoop counter ``u_snoop.count``
   * - ``rg_*`` in and out
     - +208.4, +107.5 ps
     - 75.0%, 87.1%
     - 54.9, 70.9 ps
     - register fabric

.. list-table:: sf_slice, placed, with the placed partitions' views
   :header-rows: 1
   :widths: 30 12 10 12 36

   * - class
     - slack
     - share
     - data
     - worst path
   * - register to register
     - +67.5 ps
     - 91.9%
     - 598.8 ps
     - ``u_inflight.in_flight`` to ``u_steer.ready``
   * - clock-gate enables
     - +157.1 ps
     - 81.1%
     - 393.6 ps
     - a bank's ``rg_ack`` to the register port's answer gate
   * - ``req_*`` in; ``req_ready``, ``rsp_*`` out
     - +68.8, +117.9 ps
     - 91.7%, 85.8%
     - 364.9, 210.1 ps
     - ``req_valid`` to ``u_inflight``; the response register out
   * - ``snoop_*`` in; out
     - +6.6, +62.4 ps
     - 99.2%, 92.5%
     - 56.0, 344.3 ps
     - ``snoop_ready`` to discovery's pin; reset release to ``snoop_valid``
   * - ``reg_*`` in; out
     - +216.7, +94.6 ps
     - 74.0%, 88.6%
     - 85.5, 285.0 ps
     - register port
   * - to the banks' ``lk_*``
     - +131.8 ps
     - 84.2%
     - 495.0 ps
     - the steer register's fan-out to all four banks
   * - discovery's ``mt_*`` to the banks
     - +31.4 ps
     - 96.2%
     - 511.2 ps
     - ``u_discovery`` to ``u_bank3`` across the slice
   * - from the banks' ``rs_*``
     - -1.6 ps
     - 100.2%
     - 601.0 ps
     - ``u_bank1/rs_valid`` to the notice merge register
   * - to the banks' ``rg_*``; from them
     - +4.7, +37.3 ps
     - 99.4%, 95.5%
     - 475.7, 521.7 ps
     - register port address to ``u_bank3``; answers back
   * - to discovery (``sm_*``, ``nt_*``, ``dq_ready``); from it (``dq_*``, ``free_*``)
     - +314.0 or more
     - 62.3% or less
     - 
     - 

At placement nothing misses by more than 13 ps. The 110 ps come mostly out of the slack that the release
had in hand (flat +22.6 ps, but +80 to +400 ps on most classes, table below), and the flows' repair takes
the rest: the bank placed at +1.6 ps here against +26.6 ps at 943 ps with 248 more cells. The partitions'
ports need little of the period inside (their input and output paths are a register and a buffer or
two), while the slice's side of several classes needs more than the 40% of the old split: the steer
register's fan-out to the banks (495 ps), the register port's address (476 ps) and the merge of the
banks' results (601 ps, with the bank's clock-to-output).

Carried on in the scratch copy, the bank routed at +18.7 ps (SS, the flow's final report). Discovery
stopped at global route: one M4 edge at the block's centre needed 102% of what detailed routing can fill.

Run 16b: the grade built once, through flat timing
--------------------------------------------------

The grade's constraints (``constraints/LEVEL/grade_1200.tcl``) re-derive the partitions' budgets per class
from the slice's side and each partition's side, as placed above (plan, section Port budgets of the 1.2 GHz
grade). ``make final views LEVEL=... GRADE=1200``, then the top through ``flat-timing``:

- sf_bank: placed -15.7 ps (a register-to-register compare path of the new netlist), -0.7 ps at global
  route, +3.0 ps final; the worst class was then ``rs_*`` out at +3.0 ps, against a 680 ps budget that
  left the bank 153 ps for a register and one buffer. With 650 ps: final +19.1 ps.
- sf_discovery: at density 0.62 the tightest global-route tile needs 99% of what detailed routing can fill
  (102% at 0.66); one M2 edge stays one track over the adjusted capacity, and the router's summary says it
  still has free tracks, which the route gate now accepts. Final +0.8 ps, the worst class ``snoop in``
  against 475 ps.
- sf_slice: placed +39.1 ps, +20.2 ps short after the tree (-15.8 ps) and at global route (-20.2 ps), all
  on ``snoop_ready`` into discovery.

Flat timing (SS, functional mode), worst path of each class, the release's build (run 14, 943 ps)
beside the grade's first (833 ps)::

   class                          943 ps    833 ps
   port in req                      74.9      18.1
   port in snoop_in                 22.6     -17.9
   port in reg_in                  119.8      81.6
   port out rsp                    147.3     127.9
   port out snoop_out               62.1      26.2
   port out reg_out                103.0     107.4
   into u_bank1 lk                 202.3     112.4
   into u_bank3 lk                 118.8      90.5
   into u_bank1 mt                 130.9      86.9
   into u_bank3 mt                  89.9     106.9
   into u_bank3 rg                 106.5      71.9
   out of u_bank3 rg                89.1     120.1
   out of u_bank1 rs               167.4      75.8
   out of u_bank3 rs                87.2      70.7
   out of u_discovery mt            89.9      86.9
   into u_discovery snoop           22.6     -17.9
   out of u_discovery snoop         67.1      26.2
   into u_discovery sm, nt, dq     316.0     226.2 (worst of the three)
   out of u_discovery dq, free     422.3     337.4 (worst of the two)

(the other instances' classes lie above these). Flat: setup -17.9 ps, hold +24.4 ps at SS and +6.2 ps
at FF; insertion 520.1 ps, skew 91.5 ps; every tap and SRAM pin within 20 ps of its assumption.

The one miss is ``snoop_ready``: the mesh stop's 415 ps, the top's input buffer and one gate (SLVT, 50 ps),
then discovery's snoop counter. Discovery met its own 475 ps budget by 0.8 ps, but flat timing adds what
the partition alone does not see: 5% OCV on both sides of the trunk to the tap (2 x 5% of 257 ps, 26 ps)
and the slice's mean arrival, 7 ps later than the partition's own. The path inside discovery ends in an
RVT XOR (62.7 ps), an RVT AND and a hold buffer, which repair left as they were once the partition's
budget was met. The budget now counts the trunk's OCV (505 ps), so that repair works on the counter.

Hold at FF came out at +6.2 ps on the register port's read data outputs, under the release's +12.2 ps:
those flops sit early at FF against the slice's mean arrival. The top's outputs are repaired with 6 ps
more margin.

The route gate was tried on a bad input: a global-route log whose last summary reads ``1 gcell edges
exceed the adjusted capacity by 1 tracks; 1 have no free tracks`` with a total overflow of 1 stops the
route, as it must (run 17).

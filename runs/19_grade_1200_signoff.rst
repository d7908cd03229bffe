Run 19: the 1.2 GHz grade built and judged from a clean checkout
=================================================================

The grade was built from a clean checkout with an empty build folder and judged by the sign-off command
at every level, with the figures recorded::

   git clone ... c1200; cd c1200; ln -s /var/cache/kinloss-c1200 build    # empty
   make signoff GRADE=1200 THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=12

At commit ``6d48399`` the build ran from 04:09 to 04:21 UTC: both partitions and the top to GDS, the
top's typical views and the power sources, every stage's figures equal to the development build's of run
17. Its sign-off step then stopped at once: the Makefile named the grade's configuration as
``signoff/$level_1200.toml``, which the shell reads as an empty variable (``signoff/.toml``). Commit
``68fa611`` braced the variable and changed nothing else; ``make signoff`` at that commit, in the same
build folder, found every stage of every level up to date (no stage ran again), ran the three sign-off
runs with ``--record`` and the project's own checks, and ended with exit status 0 at 06:40 UTC.

Verdicts
--------

::

   SIGNOFF PASS sf_bank_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_discovery_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` has nothing to compare in a first recorded run; the figures went into runs/signoff.csv. The
slice's ``levels`` check read the grade's partition runs, named in its configuration
(``build/signoff/sf_bank_1200/report.json`` and ``sf_discovery_1200``)::

   PASS  levels       sf_bank: build/signoff/sf_bank_1200/report.json says PASS
                      sf_discovery: build/signoff/sf_discovery_1200/report.json says PASS

Excerpts
--------

::

   sf_bank_1200
   PASS  ir           drop/VDD 0.556 % (at most 1), 3.89 mV; drop/VSS 0.578 %, 4.05 mV
   PASS  mutants      all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                      control 95 % (at least 70), 19 of 20 caught
   PASS  power        39.04 mW on the run test=workload, mode func, corner TT
                      the workload runs clk at 0.834 ns, and the mode func signs it off at 0.833 ns
   PASS  drc, lvs     0 judged markers; GDS and database agree
   sf_discovery_1200
   PASS  ir           drop/VDD 0.673 % (at most 1), 4.71 mV at clock_root_pad2981 (38.178, 73.71)
   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 100 %, 20 of 20 caught
   PASS  power        3.46 mW
   sf_slice_1200
   PASS  slack        setup/func/SS 0.036992 ns, snoop_ready to u_discovery/snoop_ready
                      hold/func/SS 0.052057 ns, scan_in[27] to u_response_merge.rsp_data[9]/SI
   PASS  ir           drop/VDD 1.7963 % (at most 2), 12.6 mV at u_bank3 (320.544, 79.902)
                      drop/VSS 1.7264 % (at most 2), 12.1 mV at u_bank3 (320.713, 80.015)
   PASS  mutants      all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
   PASS  goals        bench_requests_per_1000_cycles 1000 (at least 1000); die_area_um2 126,829 (at most 130,400)
   PASS  lvs          0 of 355 ports lack their label on their pin; GDS and database agree
   PASS  drc          ran 258 rules, no judged marker
   power 162.2 mW on the workload, with the partitions at 39.0 and 3.5 mW each

The mutants that survive are those of the release, one for one (doc/mutant_survivors.rst): the RTL and
the bench are the release's.

Discovery's drop at VDD is 0.67%, against 0.12% in the release (run 18), and at VSS 0.28% against
0.13%. The worst VDD point is one of the clock root's pad buffers in the top row, at the clock pin
(38.2, 73.7 um), where the release's worst was a leaf buffer inside the block. The partition draws 15%
more power at the grade, which does not explain a fivefold drop at one point; the cause was not traced
further. The figure is inside the 1% limit and is listed among the weaknesses.

Own checks
----------

The project's checks in the same ``make signoff``:

- flat timing (``make flat-views flat-timing``): ``FLAT PASS`` in both modes at both corners; setup +16.2 ps
  at SS in ``func`` and +1,578.7 ps in ``shift``, hold +26.1 ps (SS) and +14.8 ps (FF); insertion 519.3 ps
  (SS) and 305.5 ps (FF); skew 87.7 ps and 56.1 ps; every tap and SRAM pin within 11.5 ps of its
  assumption (integration notes, section The 1.2 GHz grade);
- scan shift: ``SCAN SHIFT PASS`` at the bank (4 chains), discovery (8) and the slice (all 28 chains,
  through the partitions' routed netlists);
- shares: hold buffers 4.4%, 2.0% and 8.9% of cell area, SLVT 3.6%, 10.3% and 17.3% of cells;
- four-state run: 476 cycles checked, ``FOUR STATE PASS``.

``make handoff GRADE=1200`` then ran on this build as one command: every stage of every level was up to
date, so nothing was laid out again; all twelve constraint sets read back alike and the gather's checks
passed (integration notes, section Hand-off views). ``make handoff`` on run 18's 943 ps build did the
same.

The partitions' power in the slice's configuration (39.0 and 3.5 mW) came from their routed layouts in
run 17; the partitions' own runs here measured 39.04 and 3.46 mW on the same layouts.

An accidental dry run of ``make signoff GRADE=1200`` on the development build (``make -n`` runs the lines
that call make) started a sign-off run of ``sf_bank_1200`` there at about 04:27, beside run 18's top run,
and it ran to its end at 04:37. Its record rows were discarded; the figures above are this run's.

Worst setup and hold paths, 943 ps (run 18) and 833 ps (this run)
-----------------------------------------------------------------

Each level's worst path in ``func`` from its own sign-off run (setup at SS, hold at FF), and flat::

   level         check        943 ps (run 18)                                     833 ps (run 19)
   sf_bank       setup, SS    +29.7 rg_addr[5] -> u_regs.rg_rdata[1]               +18.4 rg_addr[3] -> u_regs.rg_rdata[30]
   sf_bank       hold, FF     +14.1 u_check.chk_mt_pending[12] -> in_set[7]        +10.0 scan_in[1] -> u_check.chk_way_presence[127]
   sf_discovery  setup, SS    +29.6 snoop_ready -> u_snoop.count[3]                +13.9 snoop_ready -> u_snoop.count[4]
   sf_discovery  hold, FF     +13.3 g_tracker[23].expected_q[5] ->                 +14.2 u_hold.g_entry[1].request_q[0] ->
                                    g_tracker[17].expected_q[5]                          u_hold.g_entry[19].request_q[9]
   sf_slice      setup, SS    +41.1 snoop_ready -> u_discovery                     +37.0 snoop_ready -> u_discovery
   sf_slice      hold, FF     +10.3 reg_wdata[28] -> u_register_port.wdata_q[28]  +17.2 req_valid -> u_ingress.new_valid
   flat          setup, SS    +22.6 snoop_ready -> u_discovery/u_snoop.count[3]    +16.2 u_bank3/u_regs.u_lost_sets.count[0] -> count[27]
   flat          hold, SS     +30.3 u_discovery/u_tracker.busy[16] ->              +26.1 u_discovery/u_tracker.notice_line[15] ->
                                    g_tracker[17].line_q[0]                              g_tracker[18].line_q[15]
   flat          hold, FF     +12.2 u_response_merge.rsp_data[36] -> rsp_data[36]  +14.8 u_discovery/u_tracker.g_tracker[10].received_q[9]
                                                                                         -> received_q[8]

At the grade the flat setup limit moved off the slice's snoop port: ``snoop_ready`` into discovery's
counter has +23.0 ps flat (run 17), and the worst path is now a bank's 32-bit event counter. The bank's
hold at FF is the one figure under the release's (written reason in the README's open items).

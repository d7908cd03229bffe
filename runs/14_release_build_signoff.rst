Run 14: release build and sign-off from a clean checkout
========================================================

Every level was built from a clean checkout of commit ``960451c`` with an empty build folder, and judged
there::

   git clone ... clean; cd clean; ln -s /var/cache/kinloss-clean build    # empty folder
   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS="--record --release"

The build and the project's own checks ran in 575 s: both partitions and the top to GDS, flat timing,
scan shift at every level and the four-state run. The sign-off command refused the three whole runs at
once, since a release compares with the record and may not write it::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The three whole runs were then made by hand on that build, one after the other, with the figures
recorded (``signoff run signoff/LEVEL.toml -j 12 --record``), and the release runs followed (run 15).
The layouts are the same, figure for figure, as those of runs 11 (bank), 04 (discovery) and 12b (top).
The bank came out alike at eight threads (run 11) and four (here).

Verdicts
--------

::

   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_discovery: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts from the top's report::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed, 722 s
           drop/VDD 1.5846 % (at most 2), 11.1 mV at u_bank3 (320.544, 79.902)
           drop/VSS 1.526 % (at most 2), 10.7 mV at u_bank3 (320.713, 80.015)
   PASS  mutants      2 of 2 items passed, 765 s
           all 93.333 % (at least 85), 28 of 30 caught
           control 100 % (at least 70), 20 of 20 caught
   PASS  lvs          7 of 7 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 2388 s
           note: the deck ran on 260 of the die's 1296 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
           sf_bank build/signoff/sf_bank/report.json says PASS
           sf_discovery build/signoff/sf_discovery/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           die_area_um2 1.2683e+05 (at most 1.304e+05)

Own checks (``make signoff``)::

   FLAT PASS func slow     setup +22.6 ps, hold +30.3 ps, insertion 521.5 ps, skew 88.3 ps
   FLAT PASS func fast     setup +217.5 ps, hold +12.2 ps, insertion 309.7 ps, skew 65.1 ps
   FLAT PASS shift slow    setup +1585.7 ps, hold +30.3 ps
   FLAT PASS shift fast    setup +1774.1 ps, hold +12.2 ps
   SCAN SHIFT PASS         sf_bank, sf_discovery, and sf_slice (28 chains, 14,121 flops, 0 wrong bits)
   pass: hold buffers      6.3%, 4.4%, 3.8% of cell area (limit under 10%)
   pass: slvt cells        2.3%, 4.6%, 0.0% (limit 28%)
   FOUR STATE PASS

Worst paths
-----------

==============  ======  ==========================================================  ==========
level, check    corner  path                                                        slack
==============  ======  ==========================================================  ==========
bank, setup     SS      ``rg_addr[5]`` to ``u_regs.rg_rdata[1]``                    +29.7 ps
bank, hold      FF      ``u_check.chk_mt_pending[12]`` to ``in_set[7]`` (SI)        +14.1 ps
disc., setup    SS      ``snoop_ready`` to ``u_snoop.count[3]``                     +29.6 ps
disc., hold     FF      ``g_tracker[23].expected_q[5]`` to ``g_tracker[17]`` (SI)   +13.3 ps
top, setup      SS      ``snoop_ready`` to ``u_discovery/snoop_ready``              +41.1 ps
top, hold       FF      ``reg_wdata[28]`` to ``u_register_port.wdata_q[28]``        +10.3 ps
top, shift      SS      ``rst_n`` to ``u_register_port.responses[31]``              +5,190.8 ps
flat, setup     SS      ``snoop_ready`` into ``u_discovery``'s snoop queue count    +22.6 ps
flat, hold      FF      ``u_response_merge.rsp_data[36]`` to its output             +12.2 ps
==============  ======  ==========================================================  ==========

Figures
-------

========================  ============  ============  ============
figure                    sf_bank       sf_discovery  sf_slice
========================  ============  ============  ============
die                       112.32 x      73.98 x       356.13 x
                          112.32 um     73.71 um      356.13 um (L)
die area                  12,616 um2    5,453 um2     126,829 um2
utilization               52.3%         59.1%         78.8%
cell area                 1,985.1 um2   3,201.2 um2   850.9 um2
hold buffers              6.3%          4.4%          3.8%
clock skew (level alone)  14.6 ps       12.7 ps       25.9 ps
power (workload)          34.4 mW       3.0 mW        142.9 mW
IR drop                   0.46%         0.13%         1.58% / 1.53%
mutants, all / control    28/30, 19/20  26/30, 20/20  28/30, 20/20
lines / branches          99.7 / 97.7%  100 / 99.2%   99.9 / 98.5%
========================  ============  ============  ============

Against run 09, the starting point of this round: flat setup +11.1 to +22.6 ps, flat hold at FF +4.1 to
+12.2 ps, skew 92.5 to 88.3 ps, insertion 520.9 to 521.5 ps, worst latency offset 14.7 to 10.6 ps, top
hold buffers 10.2% to 3.8%, top V4 markers 58 to 0.

A second draw of the top's DRC windows (``signoff run signoff/sf_slice.toml --only drc --seed 2 -j 3
--out build/signoff/sf_slice.drc_seed2``) judged another 260 windows of the same layout and passed::

   PASS  drc          3 of 3 items passed, 6925 s
           note: the deck ran on 260 of the die's 1296 windows; --seed draws others

Not checked
-----------

The DRC deck ran on a sample of windows at each level (36 of 144 at the bank, 36 of 64 at discovery, and
two draws of 260 of 1,296 at the top), as the command draws them. Power and every IR figure rest on the SRAMs' power at the
specification's estimates, and timing through the SRAMs on their typical-only views. The top's IR drop
and the banks' own add to 2.04% against the 3% limit.

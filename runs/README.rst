Runs
====

Each run that decided something has a record beside this file. Slack is the sign-off figure at the worst
corner (setup at SS, hold at FF), overflow is the global router's, the DRC count is the judged markers of
the KLayout deck plus the router's own, and area is the standard-cell area without fill, taps or SRAMs.

===  =============  =============  ========  =====  ========  ========  =====  ==========  ===========
run  level          stage reached  WNS       TNS    hold      overflow  DRC    area        verdict
===  =============  =============  ========  =====  ========  ========  =====  ==========  ===========
00a  sf_bank        placement      +62.5 ps  0      -         -         -      -           met 5% bar
00b  sf_discovery   placement      +26.2 ps  0      -         -         -      -           met 5% bar
00c  sf_slice       placement      +42.7 ps  0      -         -         -      -           met 5% bar
01   sf_bank        GDS            +22.0 ps  0      +13.5 ps  0         0      1979.6 um2  FAIL
02   sf_discovery   GDS            +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  FAIL
03   sf_bank        GDS            +25.1 ps  0      +14.3 ps  0         0      1983.7 um2  FAIL
04   sf_discovery   GDS            +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  FAIL
05   sf_slice       GDS            +47.6 ps  0      +15.5 ps  0         0      936.7 um2   FAIL (timing and layout groups; ir VSS 2.70%)
06   sf_slice       GDS            +47.6 ps  0      +15.5 ps  0         0      936.7 um2   PASS (ir only: VDD 1.45%, VSS 1.37%)
07   sf_slice       GDS            +47.6 ps  0      +15.5 ps  0         0      936.7 um2   FAIL (stopped; structure, crossings, lvs 18 shorts)
07   sf_bank        GDS            +25.1 ps  0      +14.3 ps  0         0      1983.7 um2  OPEN (mutants)
08   sf_slice       GDS            +49.6 ps  0      -2.7 ps   0         53     935.2 um2   FAIL (lvs 13 shorts, drc 53, hold)
09   sf_slice       GDS            +17.6 ps  0      +13.3 ps  0         58     948.4 um2   FAIL (drc V4 at u_bank0, electrical)
10   sf_slice       ECO            +17.6 ps  0      +13.3 ps  0         -      -           PASS (frozen, electrical)
11   sf_bank        GDS            +29.7 ps  0      +14.1 ps  0         0      1985.1 um2  FAIL (record only: outline moved)
11   sf_discovery   GDS            +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  PASS
11   sf_slice       GDS            +52.4 ps  0      +4.1 ps   0         0      839.6 um2   partial: drc only a stale pending row
12a  sf_slice       flat timing    +28.0 ps  0      +8.6 ps   0         -      841.7 um2   flat pass, skew 90.7 ps
12b  sf_slice       flat timing    +22.6 ps  0      +12.2 ps  0         -      850.9 um2   flat pass, skew 88.3 ps
13   all            CI             -         -      -         -         -      -           pass, 562 s from an empty build folder
14   sf_bank        GDS            +29.7 ps  0      +14.1 ps  0         0      1985.1 um2  PASS (clean checkout, recorded)
14   sf_discovery   GDS            +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  PASS (clean checkout, recorded)
14   sf_slice       GDS            +41.1 ps  0      +10.3 ps  0         0      850.9 um2   PASS (clean checkout, recorded)
15   sf_bank        release        +29.7 ps  0      +14.1 ps  0         0      1985.1 um2  PASS (--release)
15   sf_discovery   release        +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  PASS (--release)
15   sf_slice       release        +41.1 ps  0      +10.3 ps  0         0      850.9 um2   PASS (--release)
16a  sf_bank        placement      +1.6 ps   0      -         -         -      -           833 ps with the release's flows
16a  sf_discovery   placement      -13.2 ps  -29.5  -         -         -      -           snoop counter; then overflow 1
16a  sf_slice       placement      -1.6 ps   -1.6   -         -         -      -           on the placed partitions' views
16b  sf_slice       flat timing    -17.9 ps  -      +6.2 ps   0         -      839.5 um2   flat fail: snoop_ready, FF hold
17   sf_slice       flat timing    +16.2 ps  0      +14.8 ps  0         -      870.6 um2   flat pass, skew 87.7 ps
18   sf_bank        release        +29.7 ps  0      +14.1 ps  0         0      1985.1 um2  PASS (943 ps, clean, --release)
18   sf_discovery   release        +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  PASS (943 ps, clean, --release)
18   sf_slice       release        +41.1 ps  0      +10.3 ps  0         0      850.9 um2   PASS (943 ps, clean, --release)
19   sf_bank_1200   GDS            +18.4 ps  0      +10.0 ps  0         0      1980.8 um2  PASS (833 ps, clean, recorded)
19   sf_disc_1200   GDS            +13.9 ps  0      +14.2 ps  0         0      3128.4 um2  PASS (833 ps, clean, recorded)
19   sf_slice_1200  GDS            +37.0 ps  0      +17.2 ps  0         0      870.6 um2   PASS (833 ps, clean, recorded)
19   all            CI             -         -      -         -         -      -           pass, 576 s from an empty build folder
20   sf_bank_1200   release        +18.4 ps  0      +10.0 ps  0         0      1980.8 um2  PASS (--release)
20   sf_disc_1200   release        +13.9 ps  0      +14.2 ps  0         0      3128.4 um2  PASS (--release)
20   sf_slice_1200  release        +37.0 ps  0      +17.2 ps  0         0      870.6 um2   PASS (--release)
21   bank_eco1      ECO (copy)     +12.4 ps  0      +12.9 ps  0         0      -           28 passed, record only (no row); out of context
22   bank_eco1      ECO            +12.3 ps  0      +9.5 ps   0         0      1988.8 um2  partial: 10 passed, recorded (in context)
22   bank_1200_e1   ECO            +10.1 ps  0      +10.2 ps  0         0      1984.5 um2  partial: 10 passed, recorded (in context)
22   slice_eco1     routing        -         -      -         -         -      -           FAIL out of context; PASS in context
22   slice_1200e1   routing        -         -      -         -         -      -           FAIL out of context; PASS in context
22   all            CI             -         -      -         -         -      -           pass, 785 s and 1,291 s on a loaded machine
23   bank_eco1      release        +12.3 ps  0      +9.5 ps   0         0      1988.8 um2  PASS (--release)
23   disc_eco1      release        +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  26 passed; FAIL only on 'tool:' rows
23   slice_eco1     release        +41.1 ps  0      +10.3 ps  0         0      850.9 um2   27 passed; FAIL only on 'tool:' rows
23   slice_eco1     flat timing    +22.6 ps  0      +9.1 ps   0         -      -           flat pass, skew 88.3 ps
23   bank_1200_e1   release        +10.1 ps  0      +10.2 ps  0         0      1984.5 um2  PASS (--release)
23   disc_1200_e1   release        +13.9 ps  0      +14.2 ps  0         0      3128.4 um2  26 passed; FAIL on frozen, goals (then no rows)
23   slice_1200e1   release        +37.0 ps  0      +17.2 ps  0         0      870.6 um2   27 passed; FAIL only on 'tool:' rows
23   slice_1200e1   flat timing    +16.2 ps  0      +14.8 ps  0         -      -           flat pass, skew 87.7 ps
23   all            CI             -         -      -         -         -      -           pass, 791 s from an empty build folder
24   bank_eco1      release        +12.3 ps  0      +9.5 ps   0         0      1988.8 um2  PASS (clean checkout, empty build)
24   disc_eco1      release        +29.6 ps  0      +13.3 ps  0         0      3201.2 um2  26 passed; FAIL only on 'tool:' rows
24   slice_eco1     release        +41.1 ps  0      +10.3 ps  0         0      850.9 um2   27 passed; FAIL only on 'tool:' rows
24   slice_eco1     flat timing    +22.6 ps  0      +9.1 ps   0         -      -           flat pass; FF hold traced (budget ref.)
24   all            CI             -         -      -         -         -      -           pass, 738 s beside a sign-off run
24   bank_1200_e1   release        +10.1 ps  0      +10.2 ps  0         0      1984.5 um2  PASS (clean checkout, empty build)
24   disc_1200_e1   release        +13.9 ps  0      +14.2 ps  0         0      3128.4 um2  26 passed; FAIL only on 'tool:' rows
24   slice_1200e1   release        +37.0 ps  0      +17.2 ps  0         0      870.6 um2   27 passed; FAIL only on 'tool:' rows
24   slice_1200e1   flat timing    +16.2 ps  0      +14.8 ps  0         -      -           flat pass, skew 87.7 ps
25   all_base2      development    -         -      -         -         -      -           three builds of both grades (record)
26   bank_base2     GDS            +23.3 ps  0      +13.0 ps  0         0      1935.0 um2  PASS (clean checkout, recorded)
26   disc_base2     GDS            +21.3 ps  0      +14.6 ps  0         0      3158.2 um2  PASS (clean checkout, recorded)
26   slice_base2    GDS            +38.5 ps  0      +8.8 ps   0         0      847.7 um2   PASS (clean checkout, recorded)
26   slice_base2    flat timing    +19.1 ps  0      +9.2 ps   0         -      -           flat pass, skew 93.3 ps
26   bank_1200_b2   GDS            +19.9 ps  0      +14.7 ps  0         0      1995.6 um2  PASS (clean checkout, recorded)
26   disc_1200_b2   GDS            +8.5 ps   0      +15.9 ps  0         0      3175.2 um2  PASS (clean checkout, recorded)
26   slice_1200_b2  GDS            +31.1 ps  0      +15.3 ps  0         0      898.9 um2   PASS (clean checkout, recorded)
26   slice_1200_b2  flat timing    +15.9 ps  0      +14.9 ps  0         -      -           flat pass, skew 92.8 ps
26   bank_base2     release        +23.3 ps  0      +13.0 ps  0         0      1935.0 um2  PASS (--release)
26   disc_base2     release        +21.3 ps  0      +14.6 ps  0         0      3158.2 um2  PASS (--release)
26   slice_base2    release        +38.5 ps  0      +8.8 ps   0         0      847.7 um2   PASS (--release)
26   bank_1200_b2   release        +19.9 ps  0      +14.7 ps  0         0      1995.6 um2  PASS (--release)
26   disc_1200_b2   release        +8.5 ps   0      +15.9 ps  0         0      3175.2 um2  PASS (--release)
26   slice_1200_b2  release        +31.1 ps  0      +15.3 ps  0         0      898.9 um2   PASS (--release)
26   all levels     scan order     -         -      -         -         -      -           chains in netlist order (report)
26   releases       rebuild        -         -      -         -         -      -           every level equal to the release hashes
26   releases       rebuild        -         -      -         -         -      -           again at 7a49352: equal
26   base2          rebuild        -         -      -         -         -      -           at 7a49352: equal to base2_hashes.csv
26   all            CI             -         -      -         -         -      -           pass, 889 s beside a sign-off run
26   all            CI             -         -      -         -         -      -           pass, 623 s at 6a430d8, machine idle
27   disc_base2     GDS            +21.3 ps  0      +14.6 ps  0         0      3158.2 um2  PASS (release 2.1 run, clean checkout)
27   bank_eco2      metal ECO      -315 ps   -      +12.5 ps  0         0      1935.0 um2  FAIL (slack: clear path; frozen V3 to M6)
27   slice_eco2     metal ECO      -314 ps   -      +8.8 ps   0         0      847.7 um2   FAIL (slack, frozen V3 to M5, levels)
27   slice_eco2     flat timing    -343 ps   -      +9.2 ps   0         -      -           flat fail at SS, skew 93.3 ps
27   bank_1200_e2   metal ECO      -         -      -         0         0      -           frozen FAIL, routing, DRC, LVS PASS (--only)
27   slice_1200_e2  metal ECO      -         -      -         -         -      -           ECO stage stops (no pin access)
28   slices         crossings      -         -      -         -         -      -           PASS 6 of 6 in each of 7 configurations (--only)
28   all_base3      development    -         -      -         -         -      -           mend, bench, models; 2.1's RTL fails the new cases
28   bank_base3     GDS            +15.3 ps  0      +14.2 ps  0         0      1952.3 um2  PASS (clean checkout at dae247e; record not kept)
28   disc_base3     GDS            +34.2 ps  0      +13.6 ps  0         0      3164.7 um2  PASS (clean checkout at dae247e; record not kept)
28   slice_base3    GDS            +41.5 ps  0      +12.5 ps  0         0      874.3 um2   PASS (clean checkout at dae247e; record not kept)
29   bank_base3     GDS            +15.3 ps  0      +14.2 ps  0         0      1952.3 um2  PASS (clean checkout, recorded)
29   disc_base3     GDS            +34.2 ps  0      +13.6 ps  0         0      3164.7 um2  PASS (clean checkout, recorded)
29   slice_base3    GDS            +41.5 ps  0      +12.5 ps  0         0      874.3 um2   PASS (clean checkout, recorded)
29   slice_base3    flat timing    +16.3 ps  0      +5.5 ps   0         -      -           flat pass, skew 99.2 ps
29   bank_1200_b3   GDS            +7.2 ps   0      +13.7 ps  0         0      1983.7 um2  PASS (clean checkout, recorded)
29   disc_1200_b3   GDS            +18.0 ps  0      +15.1 ps  0         0      3240.8 um2  PASS (clean checkout, recorded)
29   slice_1200_b3  GDS            +26.6 ps  0      +18.1 ps  0         0      878.4 um2   PASS (clean checkout, recorded)
29   slice_1200_b3  flat timing    +10.8 ps  0      +12.2 ps  0         -      -           flat pass, skew 89.8 ps
29   bank_base3     release        +15.3 ps  0      +14.2 ps  0         0      1952.3 um2  PASS (--release)
29   disc_base3     release        +34.2 ps  0      +13.6 ps  0         0      3164.7 um2  PASS (--release)
29   slice_base3    release        +41.5 ps  0      +12.5 ps  0         0      874.3 um2   PASS (--release)
29   bank_1200_b3   release        +7.2 ps   0      +13.7 ps  0         0      1983.7 um2  PASS (--release)
29   disc_1200_b3   release        +18.0 ps  0      +15.1 ps  0         0      3240.8 um2  PASS (--release)
29   slice_1200_b3  release        +26.6 ps  0      +18.1 ps  0         0      878.4 um2   PASS (--release)
29   releases       eco1 frozen    -         -      -         -         -      -           'tool:' rows: frozen still stops at 1.6d
29   all            CI             -         -      -         -         -      -           pass, 450 s at 742cd5c, machine idle
===  =============  =============  ========  =====  ========  ========  =====  ==========  ===========

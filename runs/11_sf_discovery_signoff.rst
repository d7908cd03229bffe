Run 11: sf_discovery whole sign-off
===================================

The discovery layout is run 04's. Its abstract was written again with the partition's cuts near the
edge (top run 11), and the bench had gained the SRAM fault runs. The whole run was made with the figures
recorded::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_discovery.toml -j 6 --record

The verdict was SIGNOFF PASS, with 27 checks passed. Run 04 had failed only on mutants (23 of 30); the
bench now catches 26 of 30, and the four survivors are listed with their reasons in
doc/mutant_survivors.rst::

   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1372 s
           note: the deck ran on 36 of the die's 64 windows; --seed draws others
   SIGNOFF PASS sf_discovery: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

============  ======  =============================================================================  ==========
check         corner  path                                                                           slack
============  ======  =============================================================================  ==========
setup, func   SS      ``snoop_ready`` to ``u_snoop.count[3]``                                        +29.6 ps
hold, func    FF      ``u_tracker.g_tracker[23].expected_q[5]`` to ``g_tracker[17].expected_q[5]``   +13.3 ps
                      (SI)
setup, shift  SS      ``snoop_ready`` to ``u_snoop.count[3]``                                        +3652.4 ps
============  ======  =============================================================================  ==========

================  ===========  ===========
figure            run 04       run 11
================  ===========  ===========
setup slack (SS)  +29.6 ps     +29.6 ps
hold slack (FF)   +13.3 ps     +13.3 ps
utilization       59.1%        59.1%
clock skew        12.7 ps      12.7 ps
power             3.0 mW       3.0 mW
IR drop           0.13%        0.13%
mutants caught    77%          87%
================  ===========  ===========

Not checked
-----------

The DRC deck ran on 36 of the die's 64 windows.

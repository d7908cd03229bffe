Run 11: sf_bank on the frozen outline
====================================

The locked limits now give every level a goal on its die area, the outline that the specification's
utilization gives to the frozen area. The bank's 113.40 x 114.48 um (12,982 um2, 50.8%) lay above its
12,220 to 12,700 um2. The floorplan now aims at 53%, the middle of the 52% to 54% range, and rounds the
height to the nearest 2.16 um step instead of up, so the width takes up the difference::

   Floorplan: cells 1555.0 um2, scan growth 165.0, SRAM hold room 166.2, macros 4564.6
   Floorplan: core 112.320 x 112.320 um for 53% utilization

The bank then went through the flow again (``make final LEVEL=sf_bank``, eight threads) and through a
whole sign-off run::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_bank.toml -j 5

The verdict was SIGNOFF FAIL on the record check alone, since the run was made without ``--record``
after the outline moved::

   FAIL  record       13 of 15 items passed, 0 s
           fail core_area_um2: 12616, recorded as 12982 (within 260)
           fail die_area_um2: 12616, recorded as 12982 (within 260)
   SIGNOFF FAIL sf_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, goals included, and the mutants check caught 28 of 30 with the bench as it
stood during the run. The release run records the new figures.

Worst paths
-----------

============  ======  ======================================================  ==========
check         corner  path                                                    slack
============  ======  ======================================================  ==========
setup, func   SS      ``rg_addr[5]`` to ``u_regs.rg_rdata[1]`` (D)            +29.7 ps
hold, func    FF      ``u_check.chk_mt_pending[12]`` to ``in_set[7]`` (SI)    +14.1 ps
setup, shift  SS      ``rg_addr[5]`` to ``u_regs.rg_rdata[1]`` (D)            +3652.5 ps
hold, shift   FF      as in func                                              +14.1 ps
============  ======  ======================================================  ==========

Figures
-------

======================  ===========  ===========
figure                  run 07       run 11
======================  ===========  ===========
die                     113.40 x     112.32 x
                        114.48 um    112.32 um
die area                12,982 um2   12,616 um2
utilization             50.8%        52.3%
setup slack (SS)        +25.1 ps     +29.7 ps
hold slack (FF)         +14.3 ps     +14.1 ps
cell area               1983.7 um2   1985.1 um2
hold buffers            -            6.3% (1,585)
clock skew              12.8 ps      14.6 ps
own tree, flops SS/FF   243.2/142.5  245.8/143.6 ps
own tree, SRAMs SS/FF   238.2/147.8  240.1/149.3 ps
IR drop                 0.47%        0.46%
DRC judged markers      0            0
mutants caught          80%          93%
======================  ===========  ===========

The bank's SRAM latency assumption is measured again from the tap assumption and the own tree: 500 ps
at SS and 297 ps at FF (was 501 and 298).

Hold buffers by path class (``make hold-classes LEVEL=sf_bank``; FF binds every class):

=========  ======  =======  ========  =================  =================
class      chains  buffers  area      worst hold, SS     worst hold, FF
=========  ======  =======  ========  =================  =================
ports      133     336      28.5 um2  +44.8 ps           +14.3 ps
registers  453     593      48.0 um2  +78.3 ps           +27.8 ps
scan       646     656      48.6 um2  +35.5 ps           +16.9 ps
=========  ======  =======  ========  =================  =================

Not checked
-----------

The DRC deck ran on 36 of the die's 144 windows. Power and IR drop rest on the SRAMs' estimated power.
Timing through the SRAMs rests on their typical-only views.

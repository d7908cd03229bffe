Run 07: sf_bank sign-off, open on mutants
=========================================

The layout was the same as in run 03. signoff/sf_bank.toml now lists the nine reserved response bits, and
signoff/pending holds the mutant score::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_bank.toml -j 8 --record

The verdict was SIGNOFF OPEN: 26 checks passed and only mutants failed, on its pending row.

::

   OPEN  mutants      1 of 2 items passed, 711 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN sf_bank (not signed off): 26 passed; open: mutants

Structure passed with 26 unread inputs and 9 constant outputs listed. Nothing else moved from run 03.

Figures
-------

=================  ===========  ===========
figure             run 03       run 07
=================  ===========  ===========
setup slack (SS)   +25.1 ps     +25.1 ps
hold slack (FF)    +14.3 ps     +14.3 ps
TNS                0            0
overflow           0            0
DRC markers        0            0
cell area          1983.7 um2   1983.7 um2
utilization        50.8%        50.8%
clock skew         12.8 ps      12.8 ps
power              34.4 mW      34.4 mW
IR drop            0.47%        0.47%
mutants caught     80%          80%
=================  ===========  ===========

Not checked
-----------

The DRC deck ran on 36 of the die's 144 windows. Power and IR drop rest on the SRAMs' estimated power and
on activity without cell delays. Timing through the SRAMs rests on their typical-only views.

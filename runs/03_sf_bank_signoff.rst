Run 03: sf_bank sign-off after the renaming
===========================================

We rebuilt the bank from synthesis (commit 060323f, with the renamed SRAM clock branches in the clock hook)
and ran the whole sign-off again::

   make final LEVEL=sf_bank THREADS=4
   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_bank.toml -j 8 --record

The verdict was SIGNOFF FAIL, with 25 checks passed. Every check that had stopped on the netlist in run 01
now ran and passed: equivalence, RTL comparison, crossings, gate simulation on both netlists,
parasitics, power (34.4 mW, 32.0 mW of it the SRAMs' estimate) and IR drop (0.47% against 1%). Two checks
failed.

Failing lines
-------------

::

   FAIL  structure    6 of 7 items passed, 73 s
           fail constant_output: 9 constant outputs not listed under [[allow]] what = "constant_output":
           rs_rsp[39], rs_rsp[40], rs_rsp[41], rs_rsp[42], rs_rsp[43] and 4 more
   FAIL  mutants      1 of 2 items passed, 881 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Diagnosis
---------

- rs_rsp[47:39] is the reserved field of the response word, which the update stage drives low by design.
  The unread inputs of the register fabric, which would have failed the same check, were already listed
  before this run.
- Six of 30 mutants survived the testbench, in the ECC decoder's flip logic, the notice window's pointer
  reset and hit match, an event counter's high bit and the owned bit of the response. The control set
  passed (85%). The slice testbench is still being finished, so we record this and leave the testbench as
  it is.

Fix
---

- An [[allow]] entry for the nine reserved output bits in signoff/sf_bank.toml. A run of structure alone
  passed with it (7 of 7 items).
- signoff/pending holds a row for the mutant score.
- The routed tree's latencies went into the bank's SDCs: 246 ps (SS) and 144 ps (FF) from the clk port to
  the flops, and 501 ps and 298 ps from the slice's clk pin to the SRAM clock pins.

Figures
-------

=================  ===========  ===========
figure             run 01       run 03
=================  ===========  ===========
setup slack (SS)   +22.0 ps     +25.1 ps
hold slack (FF)    +13.5 ps     +14.3 ps
TNS                0            0
overflow           0            0
DRC markers        0            0
cell area          1979.6 um2   1983.7 um2
utilization        50.8%        50.8%
clock skew         12.6 ps      12.8 ps
IR drop            not run      0.47%
=================  ===========  ===========

Not checked
-----------

The DRC deck ran on 36 of the die's 144 windows. Power and IR drop rest on the SRAMs' estimated power and
on activity without cell delays, so glitch power is left out. Timing through the SRAMs rests on their
typical-only views and is an estimate.

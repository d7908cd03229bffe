Run 02: sf_discovery sign-off
=============================

We ran the whole sign-off on the routed discovery partition, built from commit 060323f with the port
budgets added to signoff/sf_discovery.toml (not yet committed)::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_discovery.toml -j 8 --record

The clock stage had been rebuilt after the renaming in the SRAM clock hook, and came out byte-identical,
because this partition has no SRAMs. The verdict was SIGNOFF FAIL. Timing at all three corners, layout,
DRC, LVS, equivalence, RTL comparison and crossings passed. Seven checks failed on two causes.

Failing lines
-------------

::

   ERROR bench        0 of 1 items passed, 157 s
           error run: the bench does not build: %Error-MODMISSING: rtl/bank/sf_row_ram.sv:11:3: Cannot
           find file containing module: 'fakeram_256x128' (a macro needs its [[macro]] entry, ...)
   FAIL  structure    5 of 6 items passed, 70 s
           fail unread_input: 46 unread inputs not listed under [[allow]] what = "unread_input":
           rg_addr[0], rg_addr[1], rg_wdata[0], rg_wdata[10], rg_wdata[11] and 41 more

The missing SRAM model also stopped coverage, mutants, gate simulation, power and IR drop.

Diagnosis
---------

- This partition is tested in the slice testbench, whose files include the banks and their SRAMs. The
  configuration named no model for the SRAMs, so the testbench did not build.
- The 46 unread inputs are all inputs that the register map ignores: rg_write and the whole of rg_wdata
  (every discovery register is read-only), rg_addr[1:0] (the fabric is word aligned) and
  snoop_rsp_data[31:21] (reserved in a snoop answer). We counted them from the final netlist and found no
  other input without a load.

Fix
---

- signoff/sf_discovery.toml names the SRAM models as the bank's configuration does.
- An [[allow]] entry lists the 46 inputs with the reason. The bank's configuration got the same kind of
  entry for its 26 ignored inputs (rg_addr[1:0] and the write data outside INJECT's fields) before its next
  run.

Figures
-------

=================  ===========  ======================
figure             run 02       run 04
=================  ===========  ======================
setup slack (SS)   +29.6 ps     +29.6 ps
hold slack (FF)    +13.3 ps     +13.3 ps
TNS                0            0
overflow           0            0
DRC markers        0            0
cell area          3201.2 um2   3201.2 um2
utilization        59.1%        59.1%
clock skew         12.7 ps      12.7 ps
=================  ===========  ======================

Not checked
-----------

The testbench, coverage, mutants, gate simulation, power and IR drop did not run. The DRC deck ran on 36 of
the die's 64 windows. Ten compare points of the RTL comparison (u_hold.free_holds) rest on 20,000 random
cycles, not on a proof.

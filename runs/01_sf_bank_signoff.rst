Run 01: sf_bank sign-off
========================

We ran the whole sign-off on the routed bank, built from commit 7dfca39 with the port budgets added to
signoff/sf_bank.toml (not yet committed)::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_bank.toml -j 8 --record

The verdict was SIGNOFF FAIL. Timing, layout, DRC, LVS, bench and coverage passed. Nine checks failed on
two causes.

Failing lines
-------------

::

   ERROR rtl          0 of 1 items passed, 7 s
           error run: yosys exited with 1: .../layout/final.v:50348: ERROR: Cannot add cell
           `\clock_sram_u_meta_ram_u_macro' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 162 s
           fail SS: 8 of 14183 loaded nets have no or partial parasitics (unrouted or open?):
           clock_sram_u_meta_ram_u_macro, clock_sram_u_meta_ram_u_macro_tap, ...
   ERROR mutants      0 of 1 items passed, 273 s
           error run: Yosys cannot read the RTL: ERROR: Design elaboration failed
           rtl/bank/sf_bank_check.sv:126:28: error: unsupported system task '$onehot'

The same netlist error also stopped equiv, structure, crossings, gatesim on the final netlist, power and ir.

Diagnosis
---------

- The clock hook hangs each SRAM clock pin on a branch of two buffers. It gave the driver buffer the same
  name as the net it drives, and the tap buffer the same name as the branch net. Verilog can't hold a cell
  and a net of one name, so every check that reads the final netlist stopped. The SPEF name map held both
  names under two indices, so the eight branch nets were read without parasitics.
- The bank RTL used ``$onehot`` for the single-holder test, which the mutant reader does not take. The
  synthesized netlist and the bench were not affected.

Fix
---

- flow/common/post_cts.tcl now names the buffers ``clock_sram_<SRAM>_driver`` and ``clock_sram_<SRAM>_tap``
  and the nets ``clock_sram_<SRAM>`` and ``clock_sram_<SRAM>_branch``. The clock stage and all stages after
  it were rebuilt. The discovery partition has no SRAM branches, and its clock stage came out byte-identical.
- The single-holder test was rewritten without a system function in the RTL (commit 104726c), so the bank
  was rebuilt from synthesis.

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
clock skew         12.6 ps      12.8 ps
=================  ===========  ===========

Not checked
-----------

Equivalence, RTL comparison, structure, crossings, gate simulation of the final netlist, power and IR drop
did not run on this layout. The DRC deck ran on 36 of the die's 144 windows.

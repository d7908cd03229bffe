Mutant survivors
================

Sign-off draws 30 mutants at each level and 20 more in control logic, and ``sf_slice_tb`` runs for all three levels. The ecc run plants faults through the SRAM simulation models, so every bit of every way's tag word and every bit of the stash word is corrected once in each bank. The discovery run parks a query through each entry of every bank's notice window. The mutants below still survive. Each one either changes nothing that the interface document specifies, or needs a state that no short run reaches. The 1.2 GHz grade's sign-off runs (run 19) draw the same mutants from the same RTL and bench, and the same ones survive at every level.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Level
     - Mutant
     - Why no test catches it
   * - ``sf_bank``
     - ``sf_bank_window.sv:41``, the insertion pointer loses its reset
     - The five entries are used in turn and a query reads all of them, so any start from 0 to 4 gives the same results. Only a power-up value of 5 to 7 drops inserts, and the simulator's initial state in the mutant runs is not one of them. The discovery run drives every window entry of every bank first thing after reset, so such a start would show as a query that is not parked.
   * - ``sf_bank``
     - ``sf_event_counter.sv:15``, bit 25 of LOST_SETS stuck at 0
     - The bit is 1 only after 2^25 events. A run has a few thousand lookups, and the counters have no preload.
   * - ``sf_bank`` (control)
     - ``sf_bank_regs.sv:70``, ``served`` never set
     - The top's register fabric drops ``rg_req`` in the cycle after ``rg_ack``, and ``rg_ack`` itself blocks an access in that cycle. Inside the slice ``served`` is never needed.
   * - ``sf_discovery``
     - ``sf_discovery_match.sv:64``, bit 0 of the matched tracker number
     - The number travels only on park notices, and the discovery partition joins a park to the open tracker of its line, so the number is never read.
   * - ``sf_discovery``
     - ``sf_discovery_tracker.sv:395``, ``after_last[15]`` stuck at 0
     - It changes which tracker issues the next reinstall or replay. The order between trackers, and so between lines, is free at the ports, and a tracker passed over is served once the lower ones have nothing to issue.
   * - ``sf_discovery``
     - ``sf_discovery_tracker.sv:391``, tracker 18's state compared without bit 0
     - The state this adds to the request (``STATE_REINSTALL``) lasts only while the request port is busy with that tracker's own reinstall, and the port picks nothing then.
   * - ``sf_discovery``
     - ``sf_discovery_tracker.sv:338``, bit 2 of tracker 21's op stuck at 0
     - The stored op is read only for a reinstall, and only read_shared and read_unique (codes 0 and 1) discover.
   * - ``sf_slice``
     - ``sf_clock_gate.sv:9``, a clock gate's test enable stuck at 0
     - The pin acts only while ``scan_en`` or ``test_mode`` is high, and the functional runs hold both low. The scan shift simulation through every chain needs it on the netlist.
   * - ``sf_slice``
     - ``sf_bank_sweep.sv:12``, bit 7 of bank 1's sweep row inverted
     - The sweep then writes the same 256 rows at the same times, in another order. The interface specifies only that every row is zeroed before ``req_ready`` rises.

Release 1.2
-----------

Release 1.2 adds DROP_LIMIT to every bank. Its ECO configurations draw the mutants from the patched RTL and run the patched bench, which adds the drop_limit run (interface document, section Drop limit). The figures below are from the three 943 ps configurations' source checks. The 1.2 GHz grade's configurations read the same RTL and bench.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Level
     - All (at least 26 of 30)
     - Control (at least 14 of 20)
     - Survivors
   * - ``sf_bank``
     - 28 of 30, one more proved equivalent
     - 19 of 20
     - window pointer reset, LOST_SETS bit 25, ``served`` never set
   * - ``sf_discovery``
     - 26 of 30
     - 20 of 20
     - matched tracker bit 0, ``after_last[15]``, tracker 18's state compare, tracker 21's op bit 2
   * - ``sf_slice``
     - 28 of 30
     - 20 of 20
     - clock gate test enable, bank 1's sweep row bit 7

These are the release's survivors, for the reasons in the table above. Run 23's whole runs of the 833 ps configurations drew the same mutants and gave the same figures and survivors at the bank (28 of 30, one more proved equivalent; 19 of 20) and at discovery (26 of 30; 20 of 20; hung mutants count as caught). The patch moves only ``served``, which is now at ``sf_bank_regs.sv:74``.

No mutant of these draws falls in the drop-limit logic, because the draw follows each expression's text and the patch adds only a few expressions. We therefore also put faults into that logic by hand, in a scratch copy of the patched RTL run with the simulator (not by the sign-off command), and the drop_limit run catches each of them:

* the release's compare with 7 in the drop condition
* ``<=`` in the drop condition, and ``>`` or the release's ``== 7`` in the saturation event
* a reset value of 3, bit 2 missing from the read, the write taking bits 3:1, and the register at offset 0x24
* a read that writes the register
* a saturation counted for a victim with several holders
* a parked request that may allocate
* the drop condition or the saturation event taking the counter as read instead of as forwarded

Two more hand faults were run with the sign-off command's bench check alone (``signoff run signoff/sf_bank_eco1.toml --only bench``, each with its own output folder) on a scratch copy of the patched RTL, after the case limit_forwarding was made to check both forwarding distances (commit ``2a4eb4a``):

* the drop condition taking the counter from memory for a lookup two behind (``chk_counter`` where ``cpy_counter`` is forwarded): the drop_limit run fails at lead 5, where the request lands two cycles behind the reinstall. The bench before that commit passed with this fault, since its case stopped at lead 4, one cycle behind.
* the drop condition taking the counter of the lookup two ahead for a lookup one behind (``cpy_counter`` where ``upd_counter`` is forwarded): the drop_limit run and two random runs fail.

Release 2.0
-----------

The second base's configurations draw their mutants from the same patched RTL and run the same bench as release 1.2's. Run 26's whole runs of the three 943 ps configurations (``signoff/LEVEL_base2.toml``) drew release 1.2's mutants and left its survivors exactly: 28 of 30 at the bank with one more proved equivalent and 19 of 20 in control (window pointer reset, LOST_SETS bit 25, ``served`` never set), 26 of 30 and 20 of 20 at discovery (matched tracker bit 0, ``after_last[15]``, tracker 18's state compare, tracker 21's op bit 2), and 28 of 30 and 20 of 20 at the slice (clock gate test enable, bank 1's sweep row bit 7). The 833 ps configurations' whole runs drew the same mutants and left the same survivors at every level. The reasons are those of the first table. As in release 1.2, no drawn mutant falls in the drop-limit logic, and the hand faults above stand for it. The spare cells are not in the RTL, so no mutant touches them.

Release 2.1
-----------

Release 2.1 makes LAST_ERROR keep the first tag error and changes ID. Its configurations (``signoff/LEVEL_eco2.toml``) draw their mutants from the RTL with release 1.2's and release 2.1's patches, and run the bench with both patches, whose ecc run goes on to the error-log cases (interface document, section Error log). The figures below are from the coverage and mutant checks of the two 943 ps configurations that the change touches. Discovery keeps its release 2.0 RTL and runs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 12 38

   * - Level
     - Coverage (lines, branches)
     - All (at least 26 of 30)
     - Control (at least 14 of 20)
     - Survivors
   * - ``sf_bank``
     - 393 of 393, 137 of 139
     - 28 of 30
     - 19 of 20
     - window pointer reset, LOST_SETS bit 25, ``served`` never set (now ``sf_bank_regs.sv:78``)
   * - ``sf_slice``
     - 969 of 969, 338 of 342
     - 28 of 30
     - 20 of 20
     - clock gate test enable, bank 1's sweep row bit 7

The survivors are those of release 1.2, for the reasons in the first table. At the bank none of the other draws is proved equivalent, where release 1.2 had one. Three drawn mutants fall in the new logic, and each is caught:

* VALID's reset inverted (``sf_bank_regs.sv:163``, at the bank), by the ecc run
* OVERFLOW's event term stuck at 1 (``sf_bank_regs.sv:168``, at the slice), by the ops run, whose count check reads LAST_ERROR
* the clear's offset decode stuck at 0 (``sf_bank_regs.sv:160``, at the slice), by the ecc run

We also put faults into the new logic by hand, in a scratch copy of the patched RTL run with the simulator (not by the sign-off command). The ecc run catches each of them, in the case named:

* a clear that wins over an error logged at the same edge (log_same_edge: at the lead where both fall on one edge, the read misses the error and the clear clears it)
* the log event without compare's mask for forwarded rows (log_forwarded: OVERFLOW after one error)
* the clear decoded without ``rg_write``, so that a read clears (log_clear)
* the highest way in error logged instead of the lowest (log_two_ways, in the three banks whose ways in error are both corrected or both uncorrectable)

Release 3.0
-----------

Release 3.0 keeps release 2.1's function and mends the parking order after a reinstall in discovery's trackers (interface document, section A request just after a reinstall). Its configurations (``signoff/LEVEL_base3.toml``) draw their mutants from the RTL with release 1.2's, 2.1's and the third base's patches, and run the bench with all three, whose discovery run goes on to the cases park_evict and park_slot. The figures below are from run 29's whole runs of the three 943 ps configurations; its 833 ps runs drew the same mutants and left the same survivors and coverage at every level.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 12 38

   * - Level
     - Coverage (lines, branches)
     - All (at least 26 of 30)
     - Control (at least 14 of 20)
     - Survivors
   * - ``sf_bank``
     - 393 of 393, 137 of 139
     - 28 of 30
     - 19 of 20
     - window pointer reset, LOST_SETS bit 25, ``served`` never set
   * - ``sf_discovery``
     - 316 of 316, 127 of 129
     - 26 of 30
     - 19 of 20
     - matched tracker bit 0 (now ``sf_discovery_match.sv:68``), ``after_last[15]`` (``:412``), tracker 18's state compare (``:408``), tracker 21's op bit 2 (``:355``); control: tracker 23's park count without its reset
   * - ``sf_slice``
     - 976 of 976, 341 of 346
     - 28 of 30
     - 19 of 20
     - clock gate test enable, bank 1's sweep row bit 7; control: tracker 3's park count loaded with 7 instead of 5

The survivors of the draw over all logic are release 2.1's, for the reasons in the first table. Two control survivors are new, both in the park count, and the sign-off command proved neither equivalent:

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Level
     - Mutant
     - Why no test catches it
   * - ``sf_discovery`` (control)
     - ``sf_discovery_tracker.sv:308``, tracker 23's park count loses its reset
     - The count loads only at a match of its tracker and otherwise runs down to 0, so from any power-up or pre-reset value it is 0 within 7 cycles. A tracker can be matched only after a request has been accepted, and ``req_ready`` stays low for at least the bank sweep after ``rst_n`` rises (interface document, section Reset), so the count is 0 before the tracker could be opened or matched.
   * - ``sf_slice`` (control)
     - ``sf_discovery_tracker.sv:310``, tracker 3's park count loaded with 7
     - The count holds the close for 7 cycles after a match instead of 5. Every match of a discovery tracker produces a park, which joins the tracker's hold list 6 edges after the match, and a tracker with a held request does not close until it has replayed it, which takes longer than the window. So the tracker is open at every cycle that the longer count covers, with either count, and nothing at the pins changes. The count's lower bound is what matters, and a count one short fails the bench (below).

Two drawn mutants in the new close term are caught, both by the back_invalidation run: the tracker's close condition inverted (``:317``, at discovery) and tracker 0's ``~match_hit`` term held low (``:317``, control). Faults put by hand into scratch copies of the mended RTL, run with the simulator (not by the sign-off command), are caught by bench run discovery: ``PARK_CYCLES`` 4 (16 errors, in the park_evict passes at the window's end) and a close without its same-edge ``~match_hit`` term (48 errors). Release 2.1's RTL fails the same run with 64 errors (run 28).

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

Run 08: sf_slice whole sign-off, top rebuilt on the current RTL
===============================================================

The top's netlist had been synthesized before the partition interface changes (the notice source, the
per-tracker snoop slots and the output gating), so it still named the generate-loop banks and left the
partitions' new ports open. We synthesized the top again from the frozen RTL, took it to GDS and ran the
whole sign-off on it::

   make top-synth top-floorplan top-place top-cts top-route top-finish
   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_slice.toml -j 8 --record

The verdict was SIGNOFF FAIL, with 23 checks passed: bench, coverage, mutants (26 of 30), gate
simulation, equivalence, RTL comparison, routing, power (142.9 mW), IR drop, timing groups but slack, and
the macro views. It took 62 minutes, 60 of them in the DRC deck on 267 of the die's 1,332 windows.

Failing lines
-------------

::

   FAIL  slack   hold/func/FF: -0.002708 ns, scan_in[25] to u_notice_merge.nt_line[28]$_DFF_P_/SI
   FAIL  lvs     13 shorts: _0752_ to net3758, _1210_ to net4292, _1176_ to net991 and 10 more
   FAIL  drc     rule/M5.S.2: 4 markers near (206.03, 114.35); rule/V4.S.1-2-3: 49 markers near (94, 124.50)
   FAIL  structure, crossings   entries written after the run had read the configuration
   OPEN  levels  the partitions' last whole runs are OPEN and FAIL

Diagnosis
---------

- The LVS shorts and the DRC markers all lie at the banks' pin edges (y 114.5 for the mirrored bottom-arm
  banks, y 124.5 for the left-arm banks). The partitions' abstracts had dropped every obstruction that
  touched a signal pin, and with it the partition's own wire leaving the pin, so the top's router placed
  M5 wires and V4 vias over partition metal that it could not see.
- The hold miss is on a scan input into the top's own chain, read 2.7 ps short at FF by sign-off's
  extraction after the flow had repaired it with a 10 ps margin.

Fix
---

- The abstract writer now moves those shapes into their pin's port (commit "Keep the partitions' wires at
  their pins in the abstracts, as pin metal"). A trace of the partitions' metal within 3 um of a pin found
  260 (bank) and 549 (discovery) uncovered M5 shapes in the old abstracts and none in the new ones.
- Timed inputs get 10 ps more hold margin in the top's repair, as outputs already had 20 ps.
- The top was routed again with both fixes and checked in run 09.

==============================  =========  ===============
figure                          run 08     rebuilt top
==============================  =========  ===============
LVS shorts                      13         0
top hold slack, FF              -2.7 ps    +13.3 ps
flat setup slack, SS            +23.5 ps   +11.1 ps
flat hold slack, FF             +4.2 ps    +4.1 ps
flat skew, SS                   92.5 ps    92.5 ps
==============================  =========  ===============

Run 09: sf_slice whole sign-off, top routed with the corrected abstracts
========================================================================

We installed the partitions' corrected abstracts, routed the top again with the extra input hold margin,
and ran the whole sign-off on it::

   make views LEVEL=sf_bank; make views LEVEL=sf_discovery
   make top-synth top-floorplan top-place top-cts top-route top-finish top-typical-views
   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_slice.toml -j 11 --record

The verdict was SIGNOFF FAIL, with 26 checks passed. LVS, slack, structure and crossings, which failed in
run 08, now pass. Setup slack is +17.6 ps at SS and hold +13.3 ps at FF on the top timed with the
partitions' views; power is 142.9 mW. The run took 52 minutes, 47 of them in the DRC deck.

Failing lines
-------------

::

   FAIL  electrical   slew/func/SS: 40 pins over; worst u_response_merge.merge_rsp[44]$_DFF_P_/SE 0.3613 ns (at most 0.32)
   FAIL  drc          rule/V4.S.1-2-3: 58 of 'Min. spacing between V4 : 33nm' at (110.41, 124.55), (110.99, 124.50),
                      (92.36, 124.50) and 55 more; stock blocks have none
   OPEN  levels       the partitions' whole runs are OPEN and FAIL (pending)

Diagnosis
---------

- The scan_en tree of the top's own flops: the top flow holds scan_en by case analysis, so only the slew
  margin buffers it. Run 10 fixes it by ECO.
- The V4 markers all lie along the bottom edge of ``u_bank0`` (y 124.47 um), where the top reaches the
  bank's M5 pins. The bank's abstract shows its M5 pin metal but not the V4 cuts under it, so the top's
  router drops its own M4 to M5 vias too close to the bank's. The markers of run 08 on M5 are gone.

Not fixed in this landing: carrying the V4 cuts near the pins in the abstract, or reaching the pins on M5
alone, needs the top routed and checked again (about 70 minutes with DRC). It is on the pending list.

===========================  ==========  ==========
figure                       run 08      run 09
===========================  ==========  ==========
LVS shorts                   13          0
DRC markers judged           53          58
top setup slack, SS          +49.6 ps    +17.6 ps
top hold slack, FF           -2.7 ps     +13.3 ps
SE slew, SS                  within      361 ps
hold buffers (top)           9.2%        10.2%
===========================  ==========  ==========

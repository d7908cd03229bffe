Run 28: the third base's development, its first whole run at 943 ps, and the slice crossing entries
===================================================================================================

Run 28 covers three things: the crossing check of every slice configuration with a layout, after the
static crossing entry was narrowed to the reserved bits of the bank response (commit ``9b1c935``); the
third base's mend, bench and models (commits ``0a7b93c`` to ``1b50599``); and a first whole
``make signoff BASE=3`` at 943 ps from a clean checkout of ``dae247e``. Report excerpts of that whole run
are in ``28_excerpts/``.

Slice crossing entries
----------------------

Every slice configuration's static crossing entry now names ``u_bank*.rs_rsp[39]`` to
``u_bank*.rs_rsp[47]``, the bits that the bank ties low, instead of the whole bus. Each configuration with
a layout had its crossing check run again (``signoff run signoff/NAME.toml --only crossings --out
build/signoff/NAME.crossings``), on a layout rebuilt for it::

   sf_slice              PASS crossings 6 of 6 items passed, 21 s   (release 1.0, rebuilt equal to release_hashes.csv)
   sf_slice_1200         PASS crossings 6 of 6 items passed, 23 s
   sf_slice_eco1         PASS crossings 6 of 6 items passed, 20 s
   sf_slice_1200_eco1    PASS crossings 6 of 6 items passed, 22 s
   sf_slice_base2        PASS crossings 6 of 6 items passed, 17 s   (36 static crossings: 9 bits x 4 banks)
   sf_slice_1200_base2   PASS crossings 6 of 6 items passed, 22 s   (rebuilt equal to base2_hashes.csv)
   sf_slice_eco2         PASS crossings 6 of 6 items passed, 15 s   (release 2.1's overlay rebuilt at 6e4eacd)

Each of these runs ends SIGNOFF PARTIAL, as any ``--only`` run does. ``sf_slice_1200_eco2`` has no layout,
since the 833 ps top's metal ECO does not route (run 27), so its crossing check was not run. The third
base's slice configurations name the same bits and passed ``crossings`` in their whole runs (below and
run 29). The setup rows of release 2.1 in ``signoff/pending`` are keyed on ``sf_bank_eco2`` and
``sf_slice_eco2`` alone, so a first 833 ps 2.1 run would fail on setup rather than read as open.

The mend and its test
---------------------

* With release 2.1's bench, the mended RTL passed every bench run but for the ``ID`` expectation. A
  probe of the tracker's path for a park that finds no open tracker counted 36, 38 and 34 such parks in
  random seeds 1, 2 and 7, and 9, 1 and 5 in reset_traffic, credits and drop_limit on release 2.1's RTL,
  and none on the mended RTL.
* The new cases (park_evict, park_slot) run inside bench run discovery. At ``dae247e`` the discovery run
  passed on the mended RTL (790 responses, 24 park passes) and failed on release 2.1's RTL with 52
  errors in 18 passes: in 10 evict passes the read was answered first with ``discovered`` 0, and cluster
  9's read_unique named cluster 0 alone while cluster 3 held the line; in 8 slot passes the query 4
  cycles after the response was not parked.
* At ``1b50599`` twelve passes were added at the window's end (the evict 5 cycles after the response with
  its slot free, or 4 cycles after behind a lookup of another line of the bank). The discovery run
  passes on the mended RTL (976 responses, 15,661 cycles, 36 park passes) and fails on release 2.1's RTL
  with 64 errors. Hand faults in scratch copies of the mended RTL:

  ====================================================  ========================  =======================
  fault                                                 bench at ``dae247e``      bench at ``1b50599``
  ====================================================  ========================  =======================
  none (the mended RTL)                                 pass                      pass
  release 2.1's RTL                                     52 errors                 64 errors
  ``PARK_CYCLES`` 4 (one cycle short)                   pass                      16 errors (passes 14, 17, 20, 23)
  close without its same-edge match term                pass                      48 errors (passes 12 to 23)
  ====================================================  ========================  =======================

* ``make model ECO=base3``: the messages model (5,404,102 states, 177 s) and the pipeline model
  (2,025,100 states, 224 s) pass; the variants fail as they must, the new one (a tracker that closes
  without waiting for its parks) at the first park that reaches a closed tracker.

The first whole run at 943 ps
-----------------------------

``make signoff BASE=3 THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=10`` ran from a clean checkout of ``dae247e``,
04:29 to 05:10 UTC, on layouts that an earlier start of the same command at ``1aaa686`` had built (that
start stopped at the design check, which takes at most 12 bench runs and found 13; ``dae247e`` moves the
new cases into bench run discovery and changes no layout input)::

   SIGNOFF PASS sf_bank_base3: 27 passed
   SIGNOFF PASS sf_discovery_base3: 26 passed
   SIGNOFF PASS sf_slice_base3: 28 passed
   FLAT PASS func slow, func fast, shift slow, shift fast   (setup +16.3 ps SS, hold +5.5 ps FF)
   SCAN SHIFT PASS (bank 4 x 567, discovery 7 x 552 + 548, top 183, 183, 183, 180)
   FOUR STATE PASS; shares and spare checks pass at every level

Its bench was ``dae247e``'s, without the window-end passes of ``1b50599``. Its rows of
``runs/signoff.csv`` were not kept, and the 833 ps whole run started after it did not finish (its bank
had passed, 27 passed). Run 29 judged both grades again at ``24e1e03`` and records them.

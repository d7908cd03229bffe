Release 3.0
===========

Kinloss-SF 3.0 is the third base of both grades, 943 ps and 833 ps. It has release 2.1's function, the
first-error log of every bank included, and mends the order in which the discovery partition answers
requests of a line that arrive around the close of the line's tracker. Its change is replicated in
discovery's 24 trackers, so it is taken in the base layers: every level of both grades is synthesized and
laid out afresh, with spare cells as in release 2.0. ``ID`` reads 0x5F5F_0003.

The fault that it mends
-----------------------

In releases 1.0 to 2.1 a tracker closed once its window had run from the notice of its last reinstall or
replay, even while a park that its match had produced was still on its way to the discovery partition.
That park then opened a tracker of its own and replayed at once, while a younger request of the line,
accepted after the close, was not matched and was answered first. When both requests come from one
cluster the order matters: a cluster that holds a line whose entry was dropped silently, evicts it 3 or 4
cycles after the response of another cluster's rediscovering read and reads it again a few cycles later
is filled by the read, and the evict's late replay then removes it from the entry. A later read_unique
does not name it and its copy goes stale. The same window missed a request accepted 4 cycles after the
response that waited a cycle for its bank slot. Releases 1.0 to 2.1 all carry the fault; it is listed in
the README's open items.

What changes
------------

* The parking rule at the pins (interface document, section A request just after a reinstall): every
  request to the line accepted up to 4 cycles after the response of the tracker's last reinstall or
  replay is parked, whether or not it waits a cycle for its bank slot. One accepted 5 cycles after is
  parked if it goes to its bank without waiting. One accepted later is parked only behind an older
  request of the line that is still parked or discovering. No request takes effect before an older
  parked request of its line.
* Inside discovery (plan, section Discovery): a tracker stays open for 5 cycles after every edge at
  which the match hits it, so that the park that the hit starts finds it open, and its window after a
  reinstall or replay is 7 cycles (6 before). Each tracker holds a 3-bit count, 72 flops in all.
* A tracker therefore closes 1 cycle later after its last reinstall or replay, and later still while
  requests of its line keep arriving. The 9-cycle bound of a request that meets no discovery in flight
  holds unchanged, and the round-robin workload of the bench runs at 1000 requests per 1000 cycles.
* ``ID`` reads 0x5F5F_0003 (layout revision 3). Every other register, every port and pin, the outlines,
  the port budgets, the partitions' clock-tap assumptions and every limit are release 2.1's.
* Release 2.1's change to ``LAST_ERROR`` is in the base layers now; release 2.1's metal ECO is not taken.

How it is built
---------------

* The sources are ``rtl/`` with release 1.2's, 2.1's and the third base's patches (``eco/eco1/``,
  ``eco/eco2/`` and ``eco/base3/``: RTL, bench and protocol models), applied in that order to copies in
  ``build[/1200]/base3/src``. ``rtl/``, ``tb/`` and the earlier patches are unchanged.
* ``make signoff BASE=3 [GRADE=1200]`` builds every level with the second base's settings
  (``flow/LEVEL/base2.mk``; the top's ``flow/sf_slice/base3.mk`` adds one step that routes a route again
  from its own result when it ends with violations), then runs the sign-off command on
  ``signoff/LEVEL[_1200]_base3.toml`` and the project's own checks, the spare check of every level
  among them. ``make handoff BASE=3 [GRADE=1200]`` writes the hand-off set under
  ``build[/1200]/base3/handoff/``.
* ``make model ECO=base3`` checks the protocol models with the mended rule, and a variant without it,
  which must fail (protocol models document).

Bench cases
-----------

* ``ops``, ``reset_phases``, ``random`` and ``random_stalls`` expect ``ID`` 0x5F5F_0003.
* New cases park_evict and park_slot run inside bench run discovery after its own cases, and alone as
  ``+test=park_order``. park_evict: a cluster that holds a line whose entry was dropped silently evicts
  it 3, 4 or 5 cycles after the reinstall's response of another cluster's read (4 also behind a lookup of
  another line of the bank), then reads it again, as read_shared and as read_unique; the evict must be
  answered first and a following read_unique from cluster 9 must name every cluster that holds the line.
  park_slot: a query of the line 4 cycles after the response, with its bank slot taken, free, or behind
  a lookup of another line of the bank, must be parked. Every pass measures its edges at the pins.
* On release 2.1's RTL bench run discovery fails with 64 errors; on release 3.0's RTL it passes (976
  responses, 36 park passes). A park count one cycle short and a close that ignores a match at its own
  edge, each planted by hand in a scratch copy, fail it (mutant notes, section Release 3.0).

Verdicts
--------

Run 29 built each grade with one ``make signoff BASE=3 [GRADE=1200]`` from a clean checkout of
``24e1e03`` with an empty build folder, which records the third base's figures (``runs/signoff.csv``), and
then ran the release runs, which compare with that record under the release bars (``--release``), from
the checkout of the commit that holds the record, on the same build folders.

Every level of both grades passed both runs, so release 3.0 is signed off.

=========================  ==============================  ====================================
level                      run 29, record run              run 29, release run (``--release``)
=========================  ==============================  ====================================
sf_bank_base3              SIGNOFF PASS, 27 passed         SIGNOFF PASS, 28 passed
sf_discovery_base3         SIGNOFF PASS, 26 passed         SIGNOFF PASS, 27 passed
sf_slice_base3             SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
sf_bank_1200_base3         SIGNOFF PASS, 27 passed         SIGNOFF PASS, 28 passed
sf_discovery_1200_base3    SIGNOFF PASS, 26 passed         SIGNOFF PASS, 27 passed
sf_slice_1200_base3        SIGNOFF PASS, 28 passed         SIGNOFF PASS, 29 passed
=========================  ==============================  ====================================

The project's own checks passed on both grades in the record runs: flat timing in all four mode and
corner runs, scan shift through all 28 chains, shares, the four-state run and the spare check at every
level. ``make handoff BASE=3 [GRADE=1200]`` wrote and checked the set of each grade (run 29).

Figures that move
-----------------

Against release 2.0's record (run 26), the figures that move beyond a few ps or a few percent:

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - Figure
     - 2.0
     - 3.0
     - Note
   * - bank setup at SS, 943 ps; 833 ps
     - +23.3 ps; +19.9 ps
     - +15.3 ps; +7.2 ps
     - A new layout of the same bank logic with release 2.1's error log synthesized in. The worst paths
       are the register read (``rg_addr[6]`` to ``rg_rdata[6]``) at 943 ps and the presence SRAM's read
       into ``u_check.chk_way_single[4]`` at 833 ps.
   * - discovery setup at SS, 943 ps; 833 ps
     - +21.3 ps; +8.5 ps
     - +34.2 ps; +18.0 ps
     - ``dq_ready`` into ``u_hold.entry_free[0]`` and ``snoop_ready`` into ``u_snoop.count[4]``.
   * - flat skew at SS, 943 ps
     - 93.3 ps
     - 99.2 ps
     - Limit 100 ps. The latest sink is a discovery tracker flop at 524.4 ps of insertion (2.0: 519.0 ps);
       discovery clocks 72 more flops. README, open items.
   * - flat hold at FF, 943 ps
     - +9.2 ps
     - +5.5 ps
     - The ``rsp_data`` outputs against the output budget's reference register, as in 2.0.
   * - discovery utilization, 833 ps
     - 58.7%
     - 59.9%
     - The park counts' 72 flops and their logic, and 18 spare clusters (2.0: 17). The die keeps the
       5,453 um2 that the specification's 58% gives (plan, section Sizes); the routed figure is reported.
   * - discovery scan chains
     - 7 x 543 and 539, inverting
     - 7 x 552 and 548, not inverting
     - The park counts join the chains; an even length does not invert.
   * - throughput with DROP_LIMIT = 0, round-robin workload
     - 999 per 1000 cycles
     - 1000 per 1000 cycles
     - Bench run drop_limit, case no_drops.

Open items
----------

* Flat skew at 943 ps is 0.8 ps under its limit; the cause inside discovery's tree was not traced.
* Two control mutants in the park count survive (mutant notes, section Release 3.0); both change
  nothing at the pins, and the sign-off command did not prove them equivalent.
* Release 1.2's 'tool:' rows stay as they were; the sign-off command at 1.6d still stops on them (run
  29).
* Releases 1.0 to 2.1 keep the parking fault that this release mends.

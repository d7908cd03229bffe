Run 24: release 1.2 from clean checkouts, and three open items of run 23
=========================================================================

Before the runs
---------------

* ``frozen`` was run again with the sign-off command at version 1.6d on run 23's 943 ps build folder
  (``signoff run signoff/sf_discovery_eco1.toml --only frozen``, own output folder, commit ``9032773``). It
  stops as before: "frozen.start is the final layout itself". The level's final DEF is byte for byte the
  release's, as release 1.2 requires of discovery and the top. A start given as the release's routed
  database instead of its DEF does not serve either: the command's layout reader refuses the flow's
  database ("incompatible database schema revision 0.139 > 0.129"). The 'tool:' rows in
  ``signoff/pending`` stay, and now say that the stop was seen again at 1.6d.
* The bench case limit_forwarding stopped at the first request that landed one or two cycles behind the
  reinstall, so one of the two forwarding distances went unchecked. It now steps the lead on until a
  request has landed at each distance and checks both (commit ``2a4eb4a``): the lead of 4 cycles lands
  one cycle behind and the lead of 5 two cycles behind, and both take the counter that the reinstall
  counted down. Two hand faults in the forwarded counter of the drop condition (mutant notes, section
  Release 1.2) fail the new case; the one at distance 2 passed the old bench.

The whole runs
--------------

Each grade's ``make signoff ECO=eco1 [GRADE=1200] SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14 THREADS=8
TOP_THREADS=8`` was started from a clean checkout at commit ``aae1336`` with an empty build folder, the
943 ps grade first and the 833 ps grade after it, one whole sign-off at a time. The 833 ps checkout
took the head of the branch when its run started, commit ``0841d40``, which differs from ``aae1336`` in
the README, the mutant notes and this record alone.

The 943 ps grade (commit ``aae1336``, 17:38 to 19:09 UTC, 91 minutes)::

   start: every level is the release of grade 943      (the six final DEFs and GDSs against runs/release_hashes.csv)
   TOP GDS UNCHANGED                                    (scripts/top_gds_unchanged.py on the re-streamed slice GDS)
   SIGNOFF PASS sf_bank_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_discovery_eco1 (not signed off): 26 passed; failed: frozen, goals
   SIGNOFF FAIL sf_slice_eco1 (not signed off): 27 passed; failed: frozen, levels, goals
   FLAT PASS func slow / func fast / shift slow / shift fast
   SCAN SHIFT PASS (bank 2,266 flops on 4 chains; discovery 4,340 on 8; slice 14,133 on 28)
   FOUR STATE PASS

Every figure equals run 23's (excerpts in ``runs/24_excerpts/``, the same checks and items as
``runs/23_excerpts/``): the bank's ``frozen`` 7 of 7 and ``goals`` ``cells_removed`` 0, ``cells_moved`` 0,
``cells_added`` 33, ``nets_rerouted`` 266; setup +12.3 ps, hold +9.5 ps at FF; discovery +29.6 ps and
+13.3 ps; the top +41.1 ps and +10.3 ps; flat +22.6 ps setup, +30.3 ps hold at SS and +9.1 ps at FF;
mutants 28 of 30 and 19 of 20 (bank), 26 of 30 and 20 of 20 (discovery), 28 of 30 and 20 of 20 (slice);
IR 0.46%, 0.13% and 1.58% at VDD; DRC and LVS clean at every level. Discovery and the slice fail only
on the 'tool:' rows, which ``--release`` does not admit, and the slice's ``levels`` reads discovery's
FAIL.

The 833 ps grade (commit ``0841d40``, 19:09 to 20:57 UTC, 108 minutes, with a hand-off run of the
943 ps folder beside it for part of the time)::

   start: every level is the release of grade 1200
   TOP GDS UNCHANGED
   SIGNOFF PASS sf_bank_1200_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_discovery_1200_eco1 (not signed off): 26 passed; failed: frozen, goals
   SIGNOFF FAIL sf_slice_1200_eco1 (not signed off): 27 passed; failed: frozen, levels, goals
   FLAT PASS func slow / func fast / shift slow / shift fast (setup +16.2 ps, hold +26.1 ps at SS and
             +14.8 ps at FF; insertion 519.3 ps, skew 87.7 ps at SS)
   SCAN SHIFT PASS at the bank, discovery and the slice; FOUR STATE PASS

The bank's and the slice's figures equal run 23's (``cells_added`` 32, ``nets_rerouted`` 248, setup
+10.1 ps and hold +10.2 ps at FF at the bank; +37.0 ps and +17.2 ps at the top; IR 0.58%, 0.67% and
1.80% at VDD). This is also the run of the 833 ps discovery with the 'tool:' rows in place, which run 23
had not repeated: 26 passed, and ``frozen`` and ``goals`` fail only on those rows.

Hand-off
--------

``make handoff ECO=eco1`` on the 943 ps folder of this run wrote the ECO'd views of every level; every
layout stage reported itself up to date (36 stages), and only reports, pictures and views were written.

Flat hold at FF, 943 ps: traced
-------------------------------

Run 23's flat timing held the ECO'd 943 ps slice +9.1 ps at FF in both modes, against +12.2 ps for the
release, on the same path. The release's flat timing was run again for the fast corner in functional mode
on run 23's build folder (``scripts/flat_timing.tcl``, 4 threads), and the two paths compared line by
line::

                                   release (1.0)                       ECO (1.2)
   data arrival at rsp_data[36]    315.0 ps                            315.0 ps (the same cells and delays)
   clock sinks                     14,155                              14,167
   budget's reference register     u_discovery/u_tracker.              u_discovery/u_tracker.
                                   g_tracker[18].presence_q[0]         g_tracker[6].received_q[10]
   its clock arrival               297.4 ps                            300.5 ps
   data required time              302.8 ps                            305.9 ps
   slack                           +12.2 ps                            +9.1 ps

The data path is unchanged. The slice's output budgets are set from the register nearest the mean clock
arrival (constraints, ``at_mean_arrival``), and the ECO adds three flops to each of the four banks on
leaves that arrive late at FF. The mean moves, another discovery register becomes the reference, and the
output ports' hold requirement moves 3.1 ps later. The 3.1 ps come from the budget's reference, which
flat timing picks among all the slice's clock sinks; the path from the top's register to the port is the
release's, cell for cell and delay for delay.

A third attempt at routing the touched nets alone
-------------------------------------------------

The committed stage holds the port and clock nets and lets the router move the bank's other nets; the
router moved 208 of them at 943 ps (run 23). Attempts 1 to 5 of run 22 held all the top's shapes, traced
the pin nets, and held every net near the touched nets. This run tried the opposite scope: every
untouched net whose wire lies away from the touched nets' global routes was held (the 2 um bins that their
guides cover, grown by one bin, 315 bins at 943 ps), so that only nets inside that neighbourhood could
move. It ran on run 23's 943 ps build folder with the stage's script changed in a scratch checkout (not
committed)::

   nets held out of the router's view     10,935 (of 14,465 in the DEF), 446 of them port and clock nets
   marks before routing                   2,609
   first try: marks left                  124
   second try (edge band held too)        42, all "Same Net": a held wire, standing as an obstruction,
                                          beside a pin of its own net

The router could not close either try, so the stage as committed stays, and the target of routing the
touched nets alone stays open with the best figure of run 23 (266 nets rerouted at 943 ps and 248 at
833 ps, of which 58 and 57 are the touched nets). What limits it: a held net can only stand as an
obstruction without a net, which the router then marks against the net's own pins and the touched nets'
new wires, and the router mends marks by moving the free nets nearest them.

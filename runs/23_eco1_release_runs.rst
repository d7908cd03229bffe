Run 23: the ECO'd sign-off of both grades with the release bars
===============================================================

Each grade's whole sign-off ran with ``make signoff ECO=eco1 [GRADE=1200] SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=14 THREADS=8 TOP_THREADS=8`` in the build folders of run 22. Those folders were made from
empty by clean checkouts at ``325874e``; the checkouts were then moved to later commits, and the content
stamps redid only the ECO's stages (every release stage of both grades reported "up to date"). The record
rows that the release bars compare with are those of run 22 (commits ``ff54108`` and ``55b9643``).

The 833 ps grade, first run (commit ``ff54108``)
------------------------------------------------

::

   SIGNOFF PASS sf_bank_1200_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_discovery_1200_eco1 (not signed off): 26 passed; failed: frozen, goals
   sf_slice_1200_eco1: lvs failed (gds/cells: sf_bank is not drawn as in its library); stopped

The bank passed every check with the release bars, its record within 2% of run 22 (excerpt in
``runs/23_excerpts/sf_bank_1200_eco1.txt``):

* ``frozen``: placement, clock tree, ports, pins, pin order and outline unchanged; ``goals``:
  ``cells_removed`` 0, ``cells_moved`` 0, ``cells_added`` 32 (at most 40); ``nets_rerouted`` 248, the 57
  touched nets and the nets that the router moved aside.
* ``bench`` 15 of 15 runs and ``gatesim`` 24 of 24 (the synthesized and the final netlist from three
  random starts and from all ones, the drop_limit run among them); ``mutants`` 28 of 30 (one more
  proved equivalent) and 19 of 20 in control; ``coverage`` 100% of lines, 98.5% of branches.
* ``equiv`` and ``rtl``: 2,266 registers, 164 outputs and 460 macro inputs proved equal to the
  re-synthesized patched RTL and to the patched RTL.
* ``slack``: setup +10.1 ps at SS (``rg_addr[5]`` to ``u_regs.rg_rdata[2]``), hold +10.2 ps at FF and
  +36.4 ps at SS, in both modes; ``ir`` 0.56% (VDD) and 0.58% (VSS); ``drc`` and ``lvs`` clean.

Discovery passed every check but ``frozen``, which stopped with "frozen.start is the final layout
itself": the level is byte for byte its start, as the ECO requires, and the check does not compare a
layout with an equal one. ``goals`` then had no ``cells_added`` or ``nets_rerouted`` to judge. Both are
pending rows with a 'tool:' reason (``signoff/pending``); the ECO stage's SHA-256 comparison of the final
DEF and GDS with the release's stands in.

The slice's ``lvs`` found the released bank in the slice's GDS, which was the release's merged stream:
the top's layout is frozen, but its GDS carries the bank. The ECO stage now streams the top's GDS again
from its unchanged final DEF with the ECO'd bank merged in, and ``scripts/top_gds_unchanged.py`` compares
the result with the release's GDS: the top cell's shapes on all 49 layers and its 198,851 instances, and
discovery's flattened shapes, are equal; only ``sf_bank`` differs. Given the 833 ps grade's top as the
ECO'd stream of the 943 ps grade, the script fails (discovery differs on four layers).

The 833 ps grade: own checks and hand-off on the ECO's overlay
--------------------------------------------------------------

``make own-checks ECO=eco1 GRADE=1200 GRADE_BUILD=build/1200/eco1`` (commit ``e187800``, after the ECO
stage had streamed the slice's GDS again) passed every check:

* flat timing in both modes at both corners: setup +16.2 ps at SS (``func``), +1,578.7 ps (``shift``);
  hold +26.1 ps at SS and +14.8 ps at FF; insertion 519.3 ps (SS) and 305.5 ps (FF) over 14,167 sinks;
  skew 87.7 ps (SS) and 56.1 ps (FF); taps and SRAM pins within 11.5 ps of their assumptions (``u_bank1``
  SRAM pins, FF). These are run 19's
  figures to the tenth of a ps, on the same worst paths.
* scan shift through every chain of the bank, discovery and the routed slice; hold buffers 4.4%, 2.0%
  and 8.9% of cell area and SLVT 3.7%, 10.3% and 17.3% of the cells at the bank, discovery and top; the
  four-state run.

``make handoff ECO=eco1 GRADE=1200`` then wrote the ECO'd hand-off set under ``build/1200/eco1/handoff``
in 2.5 minutes, laying out nothing.

Worst setup and hold paths before and after the ECO, 833 ps (``func``; before: run 19)::

   level         check        before (run 19)                                     after (run 23)
   sf_bank       setup, SS    +18.4 rg_addr[3] -> u_regs.rg_rdata[30]              +10.1 rg_addr[5] -> u_regs.rg_rdata[2]
   sf_bank       hold, FF     +10.0 scan_in[1] -> u_check.chk_way_presence[127]    +10.2 the same path
   sf_discovery  setup, SS    +13.9 snoop_ready -> u_snoop.count[4]                +13.9 the same path
   sf_discovery  hold, FF     +14.2 u_hold.g_entry[1].request_q[0] ->              +14.2 the same path
                                    u_hold.g_entry[19].request_q[9]
   flat          setup, SS    +16.2 u_bank3/u_regs.u_lost_sets.count[0] -> [27]    +16.2 the same path
   flat          hold, SS     +26.1 u_discovery/u_tracker.notice_line[15] ->       +26.1 the same path
                                    g_tracker[18].line_q[15]
   flat          hold, FF     +14.8 u_discovery/u_tracker.g_tracker[10]            +14.8 the same path
                                    .received_q[9] -> received_q[8]

The 943 ps grade (commit ``e187800``)
-------------------------------------

::

   SIGNOFF PASS sf_bank_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sf_discovery_eco1 (not signed off): 26 passed; failed: frozen, goals

The ECO stage streamed the slice's GDS again and ``scripts/top_gds_unchanged.py`` printed TOP GDS
UNCHANGED. The bank passed every check with the release bars (excerpt ``runs/23_excerpts/sf_bank_eco1.txt``):
``cells_added`` 33, ``cells_removed`` and ``cells_moved`` 0, ``nets_rerouted`` 266, ``frozen`` unchanged
placement, clock tree, ports, pins, pin order and outline; bench 15 of 15, gatesim 24 of 24, mutants 28 of
30 and 19 of 20, coverage 100% of lines and 98.5% of branches, ``equiv`` and ``rtl`` proved; setup +12.3 ps
and hold +9.5 ps at FF, both on ``rg_addr[5]`` to ``u_regs.rg_rdata[1:2]``; IR 0.46%; DRC and LVS clean.

Discovery passed every check but the 'tool:' rows: ``frozen`` stopped on a layout equal to its start and
``goals`` had no ``cells_added`` or ``nets_rerouted``, both listed as open, which the release bars do not
allow. Its figures are the release's: setup +29.6 ps (``snoop_ready`` to ``u_snoop.count[3]``), hold
+13.3 ps at FF, IR 0.13%, mutants 26 of 30 and 20 of 20.

::

   SIGNOFF FAIL sf_slice_eco1 (not signed off): 27 passed; failed: frozen, levels, goals

The slice passed every check but ``frozen`` and ``goals`` (the 'tool:' rows) and ``levels``, which found
discovery's report FAIL, on those rows alone; ``levels`` is now a 'tool:' row too. With the GDS streamed
again, LVS passed (7 of 7) and DRC passed on 260 of 1,296 windows. Setup +41.1 ps at SS and hold
+10.3 ps at FF, IR 1.58% (VDD) and 1.53% (VSS): the release's figures. The record held within 2% (17 of
17).

The own checks on the 943 ps overlay passed: flat setup +22.6 ps (SS, ``func``) and +1,585.7 ps
(``shift``), hold +30.3 ps at SS and +9.1 ps at FF, insertion 521.5 ps (SS) and 309.8 ps (FF) over 14,167
sinks, skew 88.3 ps and 65.2 ps, taps and SRAM pins within 10.6 ps of their assumptions; scan shift
through all 28 chains; hold buffers 6.3%, 4.4% and 3.8% and SLVT 2.4%, 4.6% and 0%; the four-state run.

Flat hold at FF moved from the release's +12.2 ps to +9.1 ps on the same path, the top's
``u_response_merge.rsp_data[36]`` to the ``rsp_data[36]`` port. The top's layout and constraints are
the release's; flat timing reads the ECO'd banks' netlists and parasitics, whose clock leaves each carry
three more flops, and the difference comes through the clock's arrival at that flop. It was not traced
further; it stays inside the limit.

Worst setup and hold paths before and after the ECO, 943 ps (``func``; before: run 18)::

   level         check        before (run 18)                                     after (run 23)
   sf_bank       setup, SS    +29.7 rg_addr[5] -> u_regs.rg_rdata[1]               +12.3 the same path
   sf_bank       hold, FF     +14.1 u_check.chk_mt_pending[12] -> in_set[7]        +9.5 rg_addr[5] -> u_regs.rg_rdata[2]
   sf_discovery  setup, SS    +29.6 snoop_ready -> u_snoop.count[3]                +29.6 the same path
   sf_discovery  hold, FF     +13.3 g_tracker[23].expected_q[5] -> [17]            +13.3 (the release's layout)
   sf_slice      setup, SS    +41.1 snoop_ready -> u_discovery                     +41.1 the same path
   sf_slice      hold, FF     +10.3 reg_wdata[28] -> u_register_port.wdata_q[28]  +10.3 the same path
   flat          setup, SS    +22.6 snoop_ready -> u_discovery/u_snoop.count[3]    +22.6 the same path
   flat          hold, SS     +30.3 u_discovery/u_tracker.busy[16] -> [17].line_q  +30.3 the same path
   flat          hold, FF     +12.2 u_response_merge.rsp_data[36] -> rsp_data[36]  +9.1 the same path

The 833 ps slice, again (commit ``e187800``)
--------------------------------------------

After the 943 ps grade's slice had ended, ``signoff run signoff/sf_slice_1200_eco1.toml -j 14 --release``
judged the 833 ps slice with its GDS streamed again::

   SIGNOFF FAIL sf_slice_1200_eco1 (not signed off): 27 passed; failed: frozen, levels, goals

As at 943 ps, only the 'tool:' rows failed (``levels`` found discovery's first 833 ps run FAIL, on
``frozen`` and ``goals`` alone; the run began before the ``levels`` row was written). LVS passed 7 of 7,
DRC passed on the sampled windows; setup +37.0 ps at SS and hold +17.2 ps at FF, IR 1.80% (VDD) and 1.73%
(VSS): the release's figures. The record held (17 of 17).

What was not run
----------------

Discovery's 833 ps run was not repeated with the 'tool:' rows in place; its first run failed only on
``frozen`` and ``goals``, and a run of those two checks with the rows shows them open. No level of either
grade can pass with the release bars while ``frozen`` stops on an unchanged layout.

``make handoff ECO=eco1`` (943 ps) and ``make handoff ECO=eco1 GRADE=1200`` wrote the ECO'd hand-off sets
without laying anything out (every release stage up to date).

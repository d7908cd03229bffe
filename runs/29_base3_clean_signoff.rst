Run 29: release 3.0, the third base, from clean checkouts of both grades
========================================================================

Each grade was built and judged from its own clean checkout of commit ``24e1e03`` with an empty build
folder, with ``THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=10``; the layouts of both grades were built side
by side (05:42 to 05:47 UTC) and each grade's sign-off ran alone. At 833 ps the targets that ``make signoff``
runs before the sign-off command (the sources, ``final views`` of each partition, the top's stages and
``power-sources``) were run first by hand with the same settings, so that the two sign-offs did not overlap;
``make signoff BASE=3 GRADE=1200`` then found every stage up to date. Report excerpts are in
``29_excerpts/``.

Before the runs
---------------

* The 'tool:' rows of release 1.2 were tried again with the sign-off command at 1.6d: the 943 ps
  release 1.2 overlay was rebuilt from a clean checkout of ``24e1e03`` (``make final views`` for each
  partition, the top's stages, ``make eco ECO=eco1``), and ``signoff run signoff/sf_discovery_eco1.toml
  --only frozen,goals`` and the same for ``sf_slice_eco1`` (own output folders) stop as before:
  "frozen.start is the final layout itself", so ``goals`` has no ``cells_added`` or ``nets_rerouted``.
  The rows stay.
* A first start of ``make signoff BASE=3`` with ``SIGNOFF_FLAGS="--release --record"`` ended each level
  with SIGNOFF ERROR ("CI and releases compare figures with the record; write it in a run of your own"):
  the record run and the release run are separate runs. The own checks of that start passed; they are
  not counted here.

Record runs
-----------

``make signoff BASE=3`` (943 ps, 05:51 to 06:35 UTC) and ``make signoff BASE=3 GRADE=1200`` (833 ps,
06:36 to 07:22 UTC) each ran the sign-off command at every level with ``--record`` and then the own checks::

   SIGNOFF PASS sf_bank_base3: 27 passed
   SIGNOFF PASS sf_discovery_base3: 26 passed
   SIGNOFF PASS sf_slice_base3: 28 passed
   FLAT PASS func slow / func fast / shift slow / shift fast
   SCAN SHIFT PASS (bank 4 x 567 inverting; discovery 7 x 552 + 548 not inverting; slice 28 chains)
   FOUR STATE PASS
   pass: every cluster as inserted, every register within 30.0 um of one   (sf_bank, sf_discovery, sf_slice)
   SIGNOFF PASS sf_bank_1200_base3: 27 passed
   SIGNOFF PASS sf_discovery_1200_base3: 26 passed
   SIGNOFF PASS sf_slice_1200_base3: 28 passed
   FLAT PASS func slow / func fast / shift slow / shift fast
   SCAN SHIFT PASS (the same chains as at 943 ps)
   FOUR STATE PASS
   pass: every cluster as inserted, every register within 30.0 um of one   (sf_bank, sf_discovery, sf_slice)

The 943 ps figures equal run 28's to the last digit, and ``make pictures BASE=3`` drew the committed
pictures of run 28 byte for byte. The layouts' hashes are in ``base3_hashes.csv``.

.. list-table:: Worst setup at SS and hold at FF, 833 ps (func)
   :header-rows: 1
   :widths: 14 14 36 14 22

   * - Level
     - Setup
     - Path
     - Hold at FF
     - Path
   * - ``sf_bank``
     - +7.2 ps
     - ``u_presence_ram`` read data to ``u_check.chk_way_single[4]``
     - +13.7 ps
     - ``scan_in[0]`` to ``in_cluster[0]``
   * - ``sf_discovery``
     - +18.0 ps
     - ``snoop_ready`` to ``u_snoop.count[4]``
     - +15.1 ps
     - ``u_match.steer_own`` to ``u_match.steer_line[9]`` (scan)
   * - ``sf_slice``
     - +26.6 ps
     - ``snoop_ready`` into ``u_discovery``
     - +18.1 ps
     - ``u_register_port.wdata_q[31]`` to ``rg_wdata[31]``
   * - flat
     - +10.8 ps
     - ``u_bank0``'s presence SRAM to ``u_check.chk_way_single[4]``
     - +12.2 ps
     - ``u_register_port.reg_rdata[9]`` to the ``reg_rdata[9]`` port

Flat timing at 833 ps: insertion 514.8 ps (SS) and 306.7 ps (FF), skew 89.8 ps and 59.8 ps over 14,247
sinks; taps 249.1 to 252.4 ps against 260 ps (discovery 250.5 ps) and SRAM pins 494.4 to 503.9 ps against
495 ps at SS. Hold buffers take 4.0%, 2.3% and 7.0% of the cell area (SLVT 8.1%, 10.6% and 15.0% of
cells); IR drop 0.53%, 0.16% and 1.80%; discovery's routed utilization is 59.9% (release 2.0: 58.7%) on
the same die. Spare clusters: bank 14, discovery 18, top 11, the farthest register 18.3, 18.1 and 18.6
um from its nearest cluster. Mutants, survivors and coverage are those of the 943 ps runs, one for one.

.. list-table:: Worst setup at SS and hold at FF, 943 ps (func; shift has the same hold paths)
   :header-rows: 1
   :widths: 14 14 36 14 22

   * - Level
     - Setup
     - Path
     - Hold at FF
     - Path
   * - ``sf_bank``
     - +15.3 ps
     - ``rg_addr[6]`` to ``u_regs.rg_rdata[6]``
     - +14.2 ps
     - ``scan_in[1]`` to ``u_check.chk_way_presence[119]``
   * - ``sf_discovery``
     - +34.2 ps
     - ``dq_ready`` to ``u_hold.entry_free[0]``
     - +13.6 ps
     - ``scan_in[7]`` to ``u_tracker.g_tracker[9].id_q[0]``
   * - ``sf_slice``
     - +41.5 ps
     - ``snoop_ready`` into ``u_discovery``
     - +12.5 ps
     - ``reg_addr[2]`` to ``u_register_port.word_q[0]``
   * - flat
     - +16.3 ps
     - inside ``u_bank2``, ``u_regs.u_uncorrectable.count[0]`` to ``[14]``
     - +5.5 ps
     - ``u_response_merge.rsp_data[43]`` to the ``rsp_data[43]`` port

Flat timing at 943 ps: insertion 524.4 ps (SS) and 308.0 ps (FF), skew 99.2 ps and 59.6 ps over 14,247
sinks; taps 247.3 to 256.4 ps against 260 ps and SRAM pins 490.2 to 500.3 ps against 500 ps at SS. The
flat hold path launches at 253.5 ps and is held against the output budget's reference register,
``u_bank3``'s ``u_regs.rg_rdata[16]``, whose clock arrives at 304.7 ps at FF.

Against release 2.0 at 943 ps (run 26): bank setup +15.3 ps (+23.3 ps), on the register read path;
discovery +34.2 ps (+21.3 ps); flat hold at FF +5.5 ps (+9.2 ps) and skew 99.2 ps (93.3 ps), both on the
limit's safe side and listed in the README's open items. Discovery has 4,412 registers (release 2.0:
4,340; the park counts add 72), 19,825 cells and 58.5% utilization; its ``rtl`` check proves 4,402 of
them and holds the other 10 (``u_hold.free_holds``) to 20,000 random cycles in 64 runs, as the command
reports.

Mutants and coverage (943 ps): bank 28 of 30 and 19 of 20, discovery 26 of 30 and 19 of 20, slice 28 of
30 and 19 of 20. The survivors are release 2.1's, and two control survivors in the park count are new
(doc/mutant_survivors.rst, section Release 3.0). Lines 100% at every level, branches 98.6%, 98.4% and
98.6%.

Hand-off
--------

``make handoff BASE=3`` on the 943 ps record build wrote every file of the section Hand-off views for
every level under ``build/base3/handoff/``; the gather found each present and checked, the 12
stand-alone constraint sets read back alike, and flat timing, shares and the spare lists passed
(``29_excerpts/handoff_943.txt``). ``make handoff BASE=3 GRADE=1200`` did the same on the 833 ps
record build (``29_excerpts/handoff_1200.txt``).

Release runs
------------

The record (``runs/signoff.csv``) was committed at ``742cd5c``. Each clean checkout was then brought to that
commit (its own copy of the figures table put back first, so the checkout matched the commit) and ran
``make signoff BASE=3 [GRADE=1200] SIGNOFF_FLAGS=--release`` on its record run's build folder, which found
every layout stage up to date. The release bars add the ``record`` check, which holds every figure within
2% of the record (a slack within 2% of the period), and allow no open item.

943 ps (07:28 to 08:07 UTC)::

   SIGNOFF PASS sf_bank_base3: 28 passed          (record 16 of 16)
   SIGNOFF PASS sf_discovery_base3: 27 passed     (record 16 of 16)
   SIGNOFF PASS sf_slice_base3: 29 passed         (record 17 of 17)
   own checks: FLAT PASS in all four runs, SCAN SHIFT PASS at every level, FOUR STATE PASS, spares pass

833 ps (08:07 to 08:41 UTC)::

   SIGNOFF PASS sf_bank_1200_base3: 28 passed          (record 16 of 16)
   SIGNOFF PASS sf_discovery_1200_base3: 27 passed     (record 16 of 16)
   SIGNOFF PASS sf_slice_1200_base3: 29 passed         (record 17 of 17)
   own checks: FLAT PASS in all four runs, SCAN SHIFT PASS at every level, FOUR STATE PASS, spares pass

Release 3.0 is signed off at every level of both grades.

CI
--

``.ci/run`` from a clean checkout of ``742cd5c`` with an empty build folder and an empty HOME, on an
otherwise idle machine (08:51 to 08:59 UTC), passed in 450 s. It ran the source checks of every level and
the third base's lock, design and bench checks of both grades (``make ci-base3``), each SIGNOFF PARTIAL
as ``--only`` runs are, and failed nothing.

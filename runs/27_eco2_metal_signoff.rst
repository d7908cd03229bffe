Run 27: release 2.1, the metal-only ECO on the 943 ps second base
=================================================================

``make signoff BASE=2 ECO=eco2 THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=12`` ran from a clean checkout of
commit ``9a856f3`` with an empty build folder, 17:52 to 19:22 UTC (90 minutes). It rebuilt the second
base with release 2.0's commands, found every level equal to ``runs/base2_hashes.csv``, took the ECO and
ran discovery's 2.0 configuration, then the bank's and the slice's ECO configurations, then the own
checks on the overlay. The 833 ps grade had no whole run (section The 833 ps grade). Report excerpts are
in ``27_excerpts/``::

   start: every level is the release of grade 943
   eco2 spares used 22 (4 ao22, 2 inv, 9 nand2, 5 nor2, 2 sdfh) in clusters c00 c03 c05 c06; touched nets 38
   eco2 spares used 3 (2 ao22, 1 nor2) in clusters c01; touched nets 7
   eco route: 0 router violations, 0 wiring faults                (bank and top)
   wire diff: 38 nets differ, 38 of them touched; 0 touched nets unchanged
   wire diff: 7 nets differ, 7 of them touched; 0 touched nets unchanged
   SIGNOFF PASS sf_discovery_base2: 26 passed
   SIGNOFF FAIL sf_bank_eco2 (not signed off): 26 passed; failed: frozen, slack
   SIGNOFF FAIL sf_slice_eco2 (not signed off): 26 passed; failed: frozen, slack, levels
   FLAT FAIL func slow: setup slack -343.3 ps; FLAT PASS func fast, shift slow, shift fast
   SCAN SHIFT PASS (bank chain 2: 569 flops, inverting; slice 14,141 flops on 28 chains)
   FOUR STATE PASS
   pass: 22 used spares as listed, every other spare as inserted   (bank; discovery 0, top 3)

What passed
-----------

Bench (15 of 15, with the 2.1 cases), gatesim (24 of 24), coverage and mutants, ``equiv`` against the
patched RTL's synthesis and ``rtl``, structure, crossings, routing, LVS, DRC, IR, electrical and every
constraint check passed at the bank and the slice. ``goals`` passed at both: no cell added, removed,
moved or resized, and ``nets_rerouted`` 38 of 38 at the bank and 7 of 7 at the top. The own wire
comparison found exactly the touched nets changed. Hold at FF is +12.5 ps at the bank (2.0: +13.0 ps)
and +9.2 ps flat (2.0: +9.2 ps), so the new short paths needed no delay cell. Flat insertion and skew
are 519.0 ps and 93.3 ps at SS and 59.5 ps at FF over 14,175 sinks, the 2.0 figures with the 8 new spare
flops among the sinks. The used flops hang on ``clknet_leaf_7_clk``, whose capture edge reaches
``u_regs.last_way[1]`` 224 ps after the bank's clock pin at SS; that leaf's latency on the 2.0 layout was
not read in this run.

Setup at SS
-----------

``slack`` fails at the bank by -315.3 ps at SS (-93.9 ps at TT) and at the slice by -313.5 ps, and flat
setup at SS is -343.3 ps. The worst path::

   rg_req (in)                      1.0868   input delay 0.5658 after the reference register's clock
   _12819_/Y (INVx3, fanout 33)     1.2427   after two hold buffers on rg_req
   spare_c05_nor2_0/Y               1.2903
   spare_c05_nand2_0/Y              1.3480
   spare_c05_inv_0/Y                1.4162
   spare_c05_nand2_1/Y              1.5015
   spare_c05_nand2_2/Y              1.5404
   spare_c05_nor2_1/Y               1.5779
   _12973_/Y (AND2x2, fanout 9)     1.6192
   u_regs.last_way[1]/D             1.6790   required 1.3638, slack -0.3152

The clear that empties the fields is built from the register port's access strobe, which comes from
``rg_req`` with 60% of the period spent outside, and it passes six x1 spare gates before the fields'
hold term. The plan put four to five gates on it and took the base's 32 to 40 ps on the fields' reset
paths as the margin; the gates alone take 336 ps. Nearer clusters cannot recover that. The mapping has
to take the clear off the input path, for instance by clearing from a spare flop that holds the write
one cycle, which changes the same-edge rule and needs the specification's consent, or by fewer and
stronger stages. This is the next work. The slice fails on ``u_bank3/rg_req`` because the bank's
Liberty now carries that setup, and ``levels`` fails because the bank's run failed.

Frozen layers
-------------

``frozen`` fails on V3 to M6 at the bank and V3 to M5 at the top. Nets that lose a pin
(``_00083_``, ``_04098_`` and ``net1104`` in the bank, ``_2403_``, ``_2413_`` and ``spare_c01_tie_lo``
at the top) are destroyed and routed anew on M2 and M3, so their old V3 to V5 vias go. Two bank nets
that only gain pins (``clknet_leaf_7_clk`` and ``net1518``) keep their wiring, and the router branches
from their M4 wiring with a new VIA34. Trimming only the stub of a lost pin was tried in the ECO stage:
the router still laid such a net out again on M2 and M3. The masks that the ECO changes are therefore
more than the plan's four, V1, M2, V2 and M3 (mask list below).

Masks
-----

``make mask-list BASE=2 LEVEL=sf_bank`` and ``LEVEL=sf_slice`` on this build, comparing the 2.0 and 2.1
GDS layer by layer::

   masks changed: M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)

The bank and the slice give the same ten masks. The slice's include the bank's, whose GDS it merges; the
top's own changes reach M5 and V4. The plan's target is four (V1, M2, V2, M3).

The 833 ps grade
----------------

The ECO stage ran on the 833 ps second base (start check equal to the record; bank 22 spares, 40
touched nets, 0 router violations, wire comparison clean). A ``--only routing,drc,lvs,frozen`` run on
the ECO'd bank passed routing, DRC and LVS and failed ``frozen`` on V3 to M6 for the same reasons (8
changes on V3). The top's ECO stage stops: the router finds no access point for ``spare_c01_ao22_0/A2``
and ``B2`` under the held metal (DRT-0073); an earlier try left three M2 end-of-line violations there.
No 833 ps sign-off run was made.

Tool rows
---------

The 'tool:' row of release 1.2 was tried again on the rebuilt 943 ps release: ``signoff run
signoff/sf_discovery_eco1.toml --only frozen`` still stops with "frozen.start is the final layout
itself" (command 1.6d).

Not run
-------

The release runs (``--release``) on the ECO configurations, the hand-off of release 2.1, the clean
rebuild of releases 1.0 to 2.0 from the final commit, and CI with the 2.1 checks were not run in this
session.

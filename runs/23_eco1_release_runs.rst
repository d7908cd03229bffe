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

RESULTS

Release 1.0
===========

Kinloss-SF 1.0 is the first hand-off of the slice to chip integration. The design files are those of
commit ``960451c``, and the layouts, views and reports were rebuilt from it in a clean checkout with an
empty build folder (run 14). The RTL is unchanged since the freeze at ``87e368e``.

Verdicts
--------

Run 14 built every level from a clean checkout with an empty build folder and gave SIGNOFF PASS at
``sf_bank``, ``sf_discovery`` and ``sf_slice``, with every own check passing (flat timing, scan shift
through all 28 chains, shares, four-state run). The release runs of run 15 then passed at every level:

=============  ============  ======================================
level          verdict       release run
=============  ============  ======================================
sf_bank        SIGNOFF PASS  29 passed, record within 2% of run 14
sf_discovery   SIGNOFF PASS  28 passed, record within 2% of run 14
sf_slice       SIGNOFF PASS  30 passed, record within 2% of run 14
=============  ============  ======================================

The hand-off set is listed in the integration notes, section Hand-off views.

Tools
-----

Synthesis, place and route, simulation and equivalence run on the tools and versions listed in
tools/README.rst (section Versions), which also gives the step that each one runs. The flow is
OpenROAD-flow-scripts for the ASAP7 platform. Sign-off is the machine's ``signoff`` command, version
1.6d. Pictures are drawn with KLayout 0.30.8, and the bench also runs in Verilator 5.046.

Changes since the RTL freeze
----------------------------

The RTL is as frozen. Everything below changed the layout, the checks or the documents.

* The bank's outline follows the specification's utilization: 112.32 x 112.32 um at 52.3% (was 113.40 x
  114.48 um at 50.8%), and the slice's bounding box shrank with it to 356.13 x 356.13 um.
* The partition abstracts carry the partitions' cuts near their edges, which cleared the 58 V4 spacing
  markers at the top.
* The top's scan_en tree is built by the flow at placement; the post-route ECO stage is gone.
* Hold repair at the top stops at its margin of 15 ps, and the extra input margin applies to the scan
  inputs alone: the top's hold buffers fell from 10.2% to 3.8% of its cell area.
* The tap aims and route offsets of the top's clock trunk were measured again, which took the flat skew
  from 92.5 to 88.3 ps and the worst latency offset from 14.7 to 10.6 ps.
* The bench plants faults through the SRAM simulation models on every bit of every way, and parks
  queries through every notice window entry: mutants caught rose from 26 to 28 of 30 at the bank and
  the slice.
* CI starts from an empty build folder (562 s), and the flow's steps run one at a time under make -j.
* ``make handoff`` writes the hand-off set (integration notes, section Hand-off views), including the
  slice's own Liberty views and stand-alone constraints.

What stays open is listed in the README and in signoff/pending.

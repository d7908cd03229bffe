Run 13: CI from an empty build folder
=====================================

``.ci/run`` used to link ``build/`` to a persistent cache, so a CI run found the bank's synthesis,
floorplan and placement up to date and never ran them. It now removes ``build/`` and starts from an
empty folder. The run was made on a clean clone, with an empty HOME and no variables but PATH and
PDK_ROOT::

   env -i PATH="$PATH" HOME=/tmp/ci-home-empty PDK_ROOT="$PDK_ROOT" bash .ci/run

The first three tries failed, each on a step that the cache had hidden:

* The synthesis script read ``FLOW_HOME`` from the environment, which the make include only set for
  itself. It is now exported.
* Under ``make -j 4 ci`` the flow's own make got the job server, ran its synthesis and floorplan steps
  side by side, and the floorplan found no synthesized database (ORD-0007). The flow's steps now run
  one at a time (``-j 1`` on the flow's make), while the levels' checks still run side by side.
* The floorplan check still held the bank to the 52% of its first plan, after the flow had moved to
  53%; the check follows the plan now.

The fourth try passed in 562 s (9.4 minutes), under the 20 minutes aimed at: sign-off's lock, design,
bench, coverage and mutants at every level, the bank synthesized, placed and proved equal to its RTL
(the equivalence tool exiting 0), the early checks of every level and the floorplan check (0 failures).

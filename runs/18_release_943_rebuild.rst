Run 18: the 943 ps release rebuilt and judged against its record
=================================================================

After the constraints were split into grade parameter files and the build learned ``GRADE``, the 943 ps
release was built again from a clean checkout with an empty build folder and judged by the release runs,
which compare every main figure with the record of run 14::

   git clone ... c943; cd c943; git checkout d461ef1; ln -s /var/cache/kinloss-c943 build   # empty
   make signoff SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

The run took 109 minutes (02:42 to 04:31 UTC), on a machine that also ran the grade's development builds.
It built both partitions and the top to GDS, ran the three release runs, flat timing, scan shift at every
level, the shares and the four-state run, and ended with exit status 0.

Verdicts
--------

::

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_discovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``record`` check passed (15 of 15 items at each level): every main figure within 2% of run 14.
The own checks gave the figures of run 14 to the tenth of a ps: flat setup +22.6 ps (SS, ``func``),
hold +30.3 ps (SS) and +12.2 ps (FF), insertion 521.5 ps, skew 88.3 ps (SS) and 65.1 ps (FF); scan shift
passed through every chain at every level; hold buffers 6.3%, 4.4% and 3.8% and SLVT 2.3%, 4.6% and 0% of
the cells; the four-state run checked 476 cycles. The top's DRC ran for 3,263 s.

The same figures at the last commit
-----------------------------------

Later commits changed files that the 943 ps build reads: the partitions' floorplan scripts (an outline
that a grade may name, unset here), the floorplan stage's input list (the release pin positions) and the
route gate. In the same build folder, the checkout was moved to commit ``68fa611`` and every level built
again (``make final views`` for each partition, the top from ``top-synth`` to ``top-typical-views``). The
partitions' floorplan stages ran again, since their inputs' content had changed, and wrote databases
identical to those before, byte for byte; every later stage of every level was then up to date. The final
DEFs and GDS of all three levels equal those that the release runs above judged (SHA-256 compared), so
those verdicts hold for the 943 ps release at that commit.

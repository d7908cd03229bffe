Release 1.1
===========

Kinloss-SF 1.1 adds the 1.2 GHz grade: the same slice at 833 ps, in the same outline, with the same pins
and partition footprints, so that it drops into the same place beside each LLC slice. The RTL and the
bench are those of release 1.0 (RTL frozen at ``87e368e``). The 943 ps design of release 1.0 stays
buildable and signed off beside it: ``make signoff`` builds and judges it as before, and ``make signoff
GRADE=1200`` builds and judges the grade into ``build/1200/``.

Verdicts
--------

Run 19 built the grade from a clean checkout with an empty build folder (``make signoff GRADE=1200``) and
gave SIGNOFF PASS at every level, with every own check passing (flat timing at both corners and modes,
scan shift through all 28 chains, shares, four-state run). Run 18 rebuilt the 943 ps release the same
way and passed its release runs against the 1.0 record; its layouts rebuild byte for byte at the 1.1
commits.

==================  ============  =========================================================
level               verdict       run
==================  ============  =========================================================
sf_bank_1200        SIGNOFF PASS  run 19: 28 passed, recorded
sf_discovery_1200   SIGNOFF PASS  run 19: 27 passed, recorded
sf_slice_1200       SIGNOFF PASS  run 19: 29 passed, recorded; ``levels`` reads the grade's runs
sf_bank             SIGNOFF PASS  run 18: 29 passed, release run, record within 2% of run 14
sf_discovery        SIGNOFF PASS  run 18: 28 passed, release run
sf_slice            SIGNOFF PASS  run 18: 30 passed, release run
==================  ============  =========================================================

The grade's release runs (``signoff run --release``, run 20, on commit ``9220fef``, which adds only the recorded figures) passed at every level: sf_bank_1200 29 passed, sf_discovery_1200 28, sf_slice_1200 30, each record within 2% of run 19. The targets against their figures are in
the README, section The 1.2 GHz grade (1.1).

Changes since 1.0
-----------------

Both grades
~~~~~~~~~~~

* Each level's constraints read the grade's period, port budgets and measured latencies from a parameter
  file (``constraints/LEVEL/grade.tcl`` for 943 ps, ``grade_1200.tcl``), read just before them. For the
  943 ps release the constraints that the timer writes back are identical to 1.0's at every level and
  mode.
* ``GRADE`` selects the build folder, the constraints, the flow settings that a grade adds
  (``flow/LEVEL/grade_1200.mk``) and the sign-off configurations (``signoff/LEVEL_1200.toml``, which
  include the grade's locked limits). The grade's top reads the grade's partition runs in its ``levels``
  check.
* The top's stages keep content stamps, like the partitions'. Before, every make call laid the top out
  again, which is why ``make handoff`` did so on the 1.0 build; it now lays out nothing whose inputs are
  unchanged.
* The route gate accepts an edge over the adjusted capacity where the router's summary says that it
  still has free tracks; an edge without free tracks still stops the route.
* ``make path-classes`` reports the worst setup path of each class of a stage, and ``make release-pins``
  writes the release's partition pins for the grade.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

* Port budgets: the slice's scale with the period (336, 415 and 442 ps); the partitions' are derived per
  class from both sides' needs (plan, section Port budgets of the 1.2 GHz grade).
* Outline and pins: each partition keeps the release's outline and pins.
* Discovery places at a density of 0.62 (0.66 in 1.0), which keeps the tightest global-route tile under
  what detailed routing can fill.
* The top may repair with SLVT cells; it repairs hold with 25 ps in hand (15 ps in 1.0) and its outputs
  with 30 ps (20 ps); discovery's tap is aimed at 252 ps (256 ps).
* The grade's partitions measured their own trees again; a bank assumes its SRAM pins at 495 ps (SS)
  and 294 ps (FF) from the slice's pin.

The integration notes (section The 1.2 GHz grade) list what differs for an integrator: budgets,
latencies, clock and hold closure, power.

What stays open is listed in the README and in signoff/pending.

Run 20: release runs of the 1.2 GHz grade
=========================================

On run 19's build, at commit ``9220fef`` (which adds only the recorded figures), each level of the grade
was judged by the release bars, one run after the other, with nothing else running on the machine::

   signoff run signoff/LEVEL_1200.toml -j 14 --release

Verdicts
--------

::

   SIGNOFF PASS sf_bank_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_discovery_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check passed (15, 15 and 16 items): every main figure within 2% of run 19's record, and no
figure left unrecorded. The runs took 787 s, 2,031 s and 2,552 s. The slice's ``levels`` check read the grade's
partition runs::

   PASS  levels       sf_bank: build/signoff/sf_bank_1200/report.json says PASS
                      sf_discovery: build/signoff/sf_discovery_1200/report.json says PASS

Those two reports were, by then, the partitions' release runs above.

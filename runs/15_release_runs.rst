Run 15: release runs
====================

The release bars were applied to the layouts of run 14, in the same checkout, brought to commit
``65b8e3c``, which holds run 14's recorded figures and differs from ``960451c`` in documents and records
alone. One level at a time::

   signoff run signoff/LEVEL.toml -j 12 --release

A release run compares every main figure with the record and allows no open item. All three passed::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS sf_discovery: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed, 57 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  drc          3 of 3 items passed, 2545 s
           note: the deck ran on 260 of the die's 1296 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 598 s, 1,359 s and 2,552 s. Every figure equals run 14's.

Not checked
-----------

As in run 14: the DRC deck judges a sample of windows, SRAM power is the specification's estimate and
SRAM timing comes from typical-only views.

Release 2.1
===========

Kinloss-SF 2.1 is the first change taken in metal alone on the second base, in both grades. Each bank's
``LAST_ERROR`` now keeps the first tag error since it was last cleared, with ``VALID`` and ``OVERFLOW``,
and any write to it clears it. ``ID`` reads 0x5F5F_0002, whose bits 7:0 are the layout revision. The base
layers of every level stay exactly as released in 2.0, and the change uses only spare cells that the base
already holds.

Register change
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Release 2.1
   * - LAST_ERROR
     - 0x18
     - First tag error since the last clear: bits 7:0 set, 10:8 way, 12 uncorrectable, 30 ``OVERFLOW``, 31 ``VALID``, other bits 0. Any write clears every bit. Reset 0.
   * - ID
     - 0x00
     - 0x5F5F_0002 (0x5F5F_0001 in releases 1.0 to 2.0). Bits 7:0 are the layout revision.

* A tag error sets ``VALID`` and loads bits 12:0 when ``VALID`` is 0. A tag error while ``VALID`` is 1
  sets ``OVERFLOW`` and leaves bits 12:0 as they are. ``CORRECTED`` and ``UNCORRECTABLE`` count every
  error as before.
* A tag error and a clearing write at the same edge capture the error (``VALID`` 1, ``OVERFLOW`` 0).
* Two ways in error in one lookup are one event. The log keeps its existing choice of way (the lowest
  uncorrectable way, else the lowest corrected way), and ``OVERFLOW`` is not set.
* A lookup that takes a forwarded row counts and logs nothing, as before.
* Discovery does not change.

Software that read ``LAST_ERROR`` as the last error must now clear it after reading, or it keeps seeing
the first one, with ``OVERFLOW`` telling it that more came.

How it is taken
---------------

* The RTL and bench changes are patches in ``eco/eco2/``, applied after release 1.2's to copies under the
  build folder. ``rtl/``, ``tb/`` and ``eco/eco1/`` are unchanged.
* At commit ``6e4eacd`` (later commits keep these steps outside the build, since release 3.0 carries
  the change in its base layers), ``make signoff BASE=2 ECO=eco2 [GRADE=1200]`` rebuilds the second base with release 2.0's commands,
  compares every level's final DEF and GDS with ``runs/base2_hashes.csv`` and stops on any difference,
  maps the change onto spare cells (``scripts/eco2_spares.py``), routes the touched nets alone with every
  other net held, and judges the bank and the slice by ``signoff/sf_bank[_1200]_eco2.toml`` and
  ``signoff/sf_slice[_1200]_eco2.toml`` after discovery's 2.0 configuration, which the slice reads.
* The spares used, their functions and pins and every base pin cut or joined are listed per level and
  grade in the Release 2.1 spare mapping document. The bank uses 22 spares in either grade (2 scan
  flops, 4 AO22, 9 NAND2, 5 NOR2 and 2 inverters from four clusters) and the top 3 (2 AO22 and a NOR2
  or an inverter from the cluster beside the register port).
* ``make handoff BASE=2 ECO=eco2 [GRADE=1200]`` writes the ECO'd views, the spare lists with a ``used``
  column and each level's mask list.

Bench cases whose expectation changed
-------------------------------------

Release 1.2's bench expected the old ``ID`` or ``LAST_ERROR`` in these cases, which the 2.1 bench patch
changes:

* ``ops``, reads "ID" and "ID after a write": 0x5F5F_0001 becomes 0x5F5F_0002.
* ``reset_phases``, "ID read across reset": the same.
* ``random`` and ``random_stalls``, "ID reads during traffic": the same.
* ``ecc``, the double tag error in banks 1 and 2 ("LAST_ERROR after the bank's first error"): bits 7:0,
  10:8 and 12 were checked alone, and the whole word must now read ``0x8000_1000 | way << 8 | set``.
* The count check that ends every run now also holds each bank's ``LAST_ERROR`` to the reference model.

The new cases are ``log_reset``, ``log_clear`` (a clear and a capture after it in every bank),
``log_two_ways``, ``log_forwarded``, ``log_inject`` (``INJECT`` armed while ``VALID`` is 1) and
``log_same_edge``. They run within the ``ecc`` run and alone as ``+test=error_log``. On release 1.2's
RTL the 2.1 bench fails 10 of its 15 items.

Verdicts
--------

Release 2.1 is not signed off. Run 27 took the 943 ps grade with one ``make signoff BASE=2 ECO=eco2``
from a clean checkout with an empty build folder. Discovery's 2.0 run passed, and the bank and the slice
failed ``slack`` and ``frozen`` (the slice also ``levels``, which follows the bank).

* Setup at SS misses by 315 ps at the bank, 314 ps at the slice and 343 ps flat, on the clear path
  from ``rg_req`` through six spare gates into the fields.
* The ECO changes ten masks (M2 to M6 with V1 to V5) where the plan allows four, because nets that
  lose a pin are routed anew and two kept nets branch from M4.
* Everything else held: no cell added, removed, moved or resized, 38 and 7 nets rerouted (the touched
  nets exactly), bench, gatesim, equivalence, mutants, coverage, hold, DRC, LVS, IR, scan shift (the
  bank's chain 2 grows to 569 flops and keeps its polarity) and the spare check.
* The 833 ps top's ECO does not route yet, so that grade has no 2.1 layout of the slice.

Run 05: sf_slice sign-off
=========================

Before the whole run we ran the timing and layout groups alone, each with its own output folder::

   signoff run signoff/sf_slice.toml -j 4 --only timing,layout --out build/sf_slice/signoff_timing_layoutN

Each round showed one more fault, fixed at its cause before the next.

No typical view of the partitions
---------------------------------

::

   ERROR slack        0 of 1 items passed, 6 s
           error run: a macro's lib has no entry for TT, typical or typical

Sign-off times and powers the slice at TT as well, and the partitions write SS and FF views only. The
top now writes a TT view of each partition from its routed database and parasitics, in a session that
holds the typical corner alone (flow/sf_slice/typical_view.tcl, make target top-typical-views), and
names it in signoff/sf_slice.toml.

A cell and a net of one name
----------------------------

::

   ERROR power        error run: yosys exited with 1: .../layout/final.v:15243: ERROR: Cannot add cell
           `\clock_g_bank_0__u_bank_buffer0_pad0' because a signal with the same name was already created

The clock balance named each pad and the net behind it alike. The nets now end in _net. The database
was rebuilt from the tree, with the same figures.

Slew on scan_en
---------------

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 40 pins over; worst u_response_merge.rsp_data[28]$_DFF_P_/SE 0.3629 ns (at most 0.32)

The top's 729 new scan flops hang on scan_en. The repair met the limit on placement and global-route
estimates, and extraction read 13% more. The flow now repairs slew with a 20% margin (SLEW_MARGIN).

End-of-line keep-out at the bank pins
-------------------------------------

::

   FAIL  routing      5 of 6 items passed
           fail rules/Lef58EolKeepOut/M5: 1610 in .../routing/violations.txt: _0732_ and inst:g_bank[0].u_bank
           at 59.520 124.554 um, ...

Two markers sat on each bank pin that the top's wires reach. The abstract repeats every pin shape
as an obstruction, and an obstruction has no net, so the checker read the top's wire ending on its own
pin as a line end against foreign metal. The router had counted none. The abstract writer now drops
obstruction shapes that overlap or touch a signal pin on its layer (293 in the bank, 390 in
discovery), both partitions' views were rebuilt, and the top was rerun from the floorplan.

IR drop at the bumps
--------------------

With the bumps on every other column the drop on VSS was twice its share::

   FAIL  ir           1 of 2 items passed, 607 s
           fail drop/VSS: 4.2964 % (at most 2), 30.1 mV at g_bank[1].u_bank (76.891, 281.598)

The left arm had only two VSS columns under u_bank0 and u_bank1. Every strap pair now carries both
rails, VDD and VSS sites alternating 25 um apart along it (62 and 53 sites). The partitions' own runs
have no power figure yet, so [power] counts 26 mW for each bank and 8 mW for discovery. Sign-off's
total was then 114.4 mW.

=====================  ==============  ==============  ==============  ==============
check                  round 1         round 2         round 3         round 4
=====================  ==============  ==============  ==============  ==============
slack, clocks, sdc     error (no TT)   error (no TT)   pass            pass
electrical             error           error           fail (slew)     pass
power                  error           error (name)    pass            pass
ir                     error           error (name)    pass (no macro  VDD 1.58%,
                                                       power)          VSS 4.30%
routing                not run         not run         fail (EOL)      pass
placement, grid,       pass            pass            pass            pass
macros
=====================  ==============  ==============  ==============  ==============

With the denser bumps, a run of power and ir alone gave VDD under 2% and VSS at 2.70% (18.9 mV at
u_bank3, 322.7 x 81.0 um). The bottom arm is 123 um tall and fits three VDD rows but two VSS rows.
That drop stays listed in signoff/pending.

Not run
-------

The whole run waited on the shared sign-off lock behind both partitions' whole runs and was not
reached on this layout. The function and logic groups, drc, lvs and levels are therefore unchecked at
the top. The partitions' last whole runs are FAIL (sf_bank on mutants and structure, sf_discovery on a
bench that does not build), so levels would stay open in any case.

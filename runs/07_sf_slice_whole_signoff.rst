Run 07: sf_slice whole sign-off
===============================

The whole run started on the lock once ``sf_bank`` (OPEN) and ``sf_discovery`` (FAIL on mutants)
had finished theirs::

   flock /var/cache/kinloss-build/signoff.lock signoff run signoff/sf_slice.toml -j 8 --record

It was stopped after about 18 minutes, because the layout under it was found to come from a top netlist
older than the partition interface changes, and the top was rebuilt from synthesis. What it had judged
by then, on the old layout:

=========================================================  ==========================================
checks                                                     result
=========================================================  ==========================================
lock, design, size, equiv, rtl, bench, gatesim, coverage   pass
mutants                                                    pass (7 survivors, all inside the partitions)
placement, grid, macros, routing, power                    pass
parasitics, corners, slack, clocks, sdc, constrained,      pass
exceptions, electrical
structure                                                  fail: 12 unread inputs not listed
crossings                                                  fail: 60 unlisted, reset reaches 51 non-flops
lvs                                                        fail: 18 shorts
drc, ir, levels, goals, record                             not reached
=========================================================  ==========================================

Structure and crossings
-----------------------

::

   fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], ...
   fail unlisted/func: 60 crossings with no [[crossing]] entry: g_bank[3].u_bank.rs_rsp[47] (asynchronous)
        to u_response_merge.merge_rsp[47] (core_clk), scan_in[23] (asynchronous) to u_discovery.scan_in[7]
   fail reset/rst_n: rst_n reaches u_discovery.snoop_ready, which is no flip-flop, ... and 48 more

The unread inputs are the line's low five bits and the request's reserved bits 63:59, which the request
format ignores, and the word-aligned register address's low two bits. They are now listed.

The reset check follows rst_n through the synchronizer's clear arc, which the functional constraints
enable to bound the assertion path. Assertion is asynchronous by design and reaches the registers,
clock gate enables and partition inputs that the synchronized reset feeds, while the release comes only
from the second stage. Those endpoints are now listed with that reason, ahead of the reset entry, which
keeps judging the synchronizer itself. The banks' response bits 47:39 are reserved and tied low inside
the bank, so its timing view has no arc to them, and they are listed as static. scan_in reaches the
partitions' scan inputs, whose scan mux the timing views hide, and is listed for the functional mode.

On the rebuilt layout, with the instance names u_bank0 to u_bank3, both checks pass alone::

   PASS  structure    7 of 7 items passed, 28 s
   PASS  crossings    6 of 6 items passed, 42 s
           note: listed with a reason, and not verified: other/rst_n, static/u_bank*.rs_rsp, other/scan_in

LVS shorts
----------

::

   fail shorts: 18 shorts: _1561_ to net1424, _0736_ to net1011, _0738_ to net3477, _1470_ to net1164,
        _0852_ to _0859_ to net951 and 13 more

The routing check's trace of the DEF found no short, so the shorts come from the partitions' own metal in
the merged GDS. Every named pair joins a net on a pin of ``u_bank0`` or ``u_discovery`` to a top net
routed within a micron of that partition's pin edge (net1164 runs 70 um along discovery's top edge, and
net1424 climbs to M7 just inside u_bank0's pin edge). The partitions' metal that stands past their
outlines (up to 23 nm) touches no top shape, so that is not the cause. The abstracts drop every
obstruction that overlaps or touches a signal pin, which also drops the partition's own wires that
leave each pin, and the top's router then sees free space over them. The fix lies in the abstract writer
of the partitions: keep that metal, as part of the pin's port rather than as an obstruction. It was not
made here, and the shorts stand in signoff/pending until the rebuilt layout's whole run reads them again.

Not run
-------

drc, ir, levels, goals and record were not reached on the old layout. The whole run on the rebuilt
layout was started separately and is not reported here.

Run 02: sf_slice with the partitions' own abstracts
====================================================

The top used to read patched copies of the partitions' LEFs, because the abstract writer covered every
used layer of a partition with one obstruction, pins included. We changed the writer (flow/common/views.tcl)
to keep the shapes near the edge, rebuilt both partitions' views and ran the top from the floorplan on
the LEFs as written.

First try
---------

With the edge band alone (``-edge_detail 1.0``) global routing stopped at once::

   [ERROR DRT-0073] No access point for g_bank\[0\].u_bank/rg_rdata[14] (sf_bank). 18 pins have none
   (sf_bank/rg_rdata[14] N: 2, sf_bank/rs_line[24] FS: 2, sf_bank/rs_line[3] FS: 2, ...)

Five bank pins (rg_rdata[14], rs_line[3], rs_line[24], rs_rsp[29], rs_rsp[41]) had no access in either
orientation. The writer still merges shapes inside the edge band. Along the bank's densest stretch of
pins, one M5 rectangle ran from x = 84.0 to 111.384 um at the depth of the pins and covered them all.
The writer's plain mode (merging at its default reach) and a reach of 1 or 2 did the same there.

Fix
---

Shapes in the 1 um band are now written exactly (``-bloat_factor 0``) and the interior is closed as
before. Fully exact views would have been 21 MB for the bank.

=========================  ============  ==================  ==================
abstract                   bank LEF      bank pins shut in   5_1_grt
=========================  ============  ==================  ==================
whole-layer obstruction    patched copy  1431 (unpatched)    routed on the copy
edge band, merged          166 KB        5                   stopped
edge band, exact           513 KB        0                   routed
=========================  ============  ==================  ==================

The copy step (open_pin_edges.py) is gone, and the top's views are plain copies of the partitions' own.
Detailed routing ended with 0 violations on the new views.

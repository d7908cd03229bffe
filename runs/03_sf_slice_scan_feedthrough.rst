Run 03: top scan chains and the scan feedthroughs
=================================================

The top's own 729 flops are now scan flops, swapped after the floorplan, and stitched by location after
the first global placement into chains 24 to 27 (183, 183, 183 and 180 flops). The top's scan_out bits
24 to 27 leave their tie cells. The chains added about 1 mm of wire (616 direct QN to SI hops, none over
50 um).

Failing figures
---------------

The first route with the chains and the new abstracts missed setup by far at global route::

   5_1_grt slow setup wns -79.9 tns -3183.8 hold wns 50.9 tns 0.0
   repair_timing ... final | ... | -69.025 | -2063.3 | 96 | g_bank\[3\].u_bank/scan_in[3]

The worst path ran from bank 3's scan_out[2] (383.8 ps inside the bank) through 16 buffers to the port
scan_out[14], held to the functional 943 ps cycle with a 40% output budget. The repair spent its passes
on those feedthroughs, and flat timing then missed setup on a real path from bank 3 into u_notice_merge::

   slack setup func slow    -39.0 ps
   g_bank[3].u_bank/u_update.rs_notice[0] -> u_notice_merge.nt_targets[11]

Diagnosis and fix
-----------------

In functional mode scan_en is held low, so scan_in reaches no functional register and scan_out is not
read. The top's own flops drop those checks through case analysis, but the partitions' timing views
keep their shift arcs without the condition. The functional constraints of the top now carry
``set_false_path -setup`` from scan_in and to scan_out, with the reason written above them. Hold on
those ports stays checked, and shift mode is unchanged.

===========================  ===============  ===============
figure                       before           after
===========================  ===============  ===============
5_1_grt setup SS (top only)  -79.9 ps         +4.8 ps
5_1_grt TNS SS               -3183.8 ps       0
flat setup func SS           -39.0 ps         +15.5 ps
top cells after route        9166             8253
===========================  ===============  ===============

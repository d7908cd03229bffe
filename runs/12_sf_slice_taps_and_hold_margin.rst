Run 12: sf_slice tap aims and hold margin
=========================================

Run 11's flat run met every limit, but gave back 2 ps of skew (94.5 ps) and put ``u_bank1``'s latest flop
at 526.4 ps, and the top's own sign-off hold at FF fell to +4.1 ps on ``reg_wdata[15]``. Two layouts of
the top followed, each judged by flat timing and the hold classes (``make flat-timing``,
``make hold-classes``) before the release run.

Tap aims (run 12a)
------------------

Flat, a bank's SRAM pins land 8 to 12 ps later than the tap plus the bank's own tree, because the trunk
drives the tap with a slower edge than the port driver that the bank was built against. The flops behave
alike, up to 267 ps behind the tap. The taps were aimed a few ps under the 260 ps assumption already, but
the route moved them by a different amount on each branch than the offsets of run 09 predicted, since
the bank outline and with it the trunk had changed::

   tap         balanced   flat (run 11)   routed minus balanced
   u_bank0     262.3 ps   256.0 ps        -6.3 ps
   u_bank1     268.7 ps   259.1 ps        -9.6 ps
   u_bank2     255.9 ps   255.6 ps        -0.3 ps
   u_bank3     254.0 ps   253.1 ps        -0.9 ps
   u_discovery 256.7 ps   251.5 ps        -5.2 ps

The bank taps are now aimed at 252 ps and discovery's at 256 ps, and each route offset is the mean of
runs 09 and 11. Discovery's latest flop lies 266 ps behind its tap, so raising its tap lifts the
earliest sinks, and lowering the banks' pulls in the latest.

Hold margin (run 12b)
---------------------

Run 11's worst hold path at FF, ``reg_wdata[15]`` to ``u_register_port.wdata_q[15]``, was repaired to
the margin of 10 ps on global route estimates and read +4.1 ps extracted. The partitions repair with 15
ps for the same 4 to 6 ps gap, and the top now does so too. With repair stopping at the margin, the
price is small: 46 more hold buffers.

Figures
-------

==========================  ===========  ===========  ===========
figure                      run 11       run 12a      run 12b
==========================  ===========  ===========  ===========
tap aims, banks / disc.     254 / 253    252 / 256    252 / 256
hold margin (top)           10 ps        10 ps        15 ps
flat setup, SS              +29.9 ps     +28.0 ps     +22.6 ps
flat hold, FF               +9.0 ps      +8.6 ps      +12.2 ps
flat insertion, SS          526.4 ps     523.0 ps     521.5 ps
flat skew, SS / FF          94.5 / 69.5  90.7 / 65.5  88.3 / 65.1
worst tap or SRAM offset    14.7 ps      10.9 ps      10.6 ps
top hold, ports class, FF   +3.8 ps      +4.1 ps      +10.3 ps
top hold buffers            327          322          368
top hold-buffer share       3.4%         3.4%         3.8%
top cell area               839.6 um2    841.7 um2    850.9 um2
==========================  ===========  ===========  ===========

Hold buffers by path class at the top (run 12b, FF binds every class): ports 101 chains, 311 buffers,
27.5 um2 (worst +10.3 ps); scan 24 chains, 45 buffers, 3.8 um2 (+16.6 ps); registers 12 chains, 12
buffers, 0.9 um2 (+25.7 ps). No partition bus (``lk_*``, ``mt_*``, ``rs_*``, ``nt_*``, ``dq_*``) or
credit path needs a hold buffer any more.

Placement and the clock stage gave the same figures at four and six threads.

Not checked
-----------

Neither layout went through the sign-off command; the release run (run 13) rebuilds run 12b's settings
from a clean checkout and judges it. The flat run lists 687 drivers without parasitics: 651 are the
carry outputs (CON) of full adders whose sum alone is used, and 36 are the unused read bits of the
banks' meta SRAMs (bits 23 to 31), all without a load.

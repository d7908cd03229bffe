Run 00: first synthesis and placement of every level
=====================================================

We synthesized every level from the first complete RTL and took each through global and detailed
placement at 943 ps, with scan flops and clock gates in, at SS with 5% OCV and 28 ps of setup
uncertainty. The partitions were placed alone; the top was placed with the partitions' placed views.

Synthesis
---------

The estimates in the requirements were well above what the RTL needs. We padded and cut nothing, and the
plan now carries the measured sizes.

==================  ==========  =========  =============
level               estimate    cells      registers
==================  ==========  =========  =============
sf_bank             19,000      10,928     2,263
sf_discovery (24)   19,000      16,584     4,340
sf_discovery (20)               14,236     3,754
sf_discovery (16)               11,964     3,270
sf_slice own logic  13,000      2,416      743
==================  ==========  =========  =============

``TRACKER_ENTRIES`` stays at 24, the value nearest the discovery estimate.

Placement
---------

Synthesis's own estimate of the partitions' slack was -173 ps (bank) and -298 ps (discovery), both on
unbuffered high-fanout nets. Repair during placement closed them. The top first read -605 ps: a fence that
kept the top's cells in the elbow shut repair and port buffers out into the arm channels. Without the
fence it read -197 ps, all of it on paths from scan_en and test_mode, which the flow then held by case
analysis (sign-off's modes do the same). The top's paths then met.

==============  ==================  ============  ========  ============  =============
level           core (um)           utilization   cells     WNS (SS)      TNS
==============  ==================  ============  ========  ============  =============
sf_bank         113.40 x 113.40     50.1%         12,134    +62.5 ps      0
sf_discovery    72.90 x 72.63       54.5%         17,672    +26.2 ps      0
sf_slice        L, 359.37 box       78.4%         4,616     +42.7 ps      0
==============  ==================  ============  ========  ============  =============

The floorplan check passed on both partitions, and failed as intended on a copy with cells moved into an
SRAM halo. Hold was not judged before the clock trees.

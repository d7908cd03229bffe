=================
Kinloss-SF slice
=================

Kinloss-SF is one slice of the snoop filter of a 64-core server processor. The chip has 32 slices, one beside each LLC slice. The filter holds no data. For every line it tracks it keeps a 25-bit tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster, and it answers each LLC lookup with the clusters that must be snooped.

The hierarchy above the filter is non-inclusive, and clusters drop clean lines without telling anyone (*Why non-inclusive/non-exclusive caches*, section "Silent eviction of clean data"). The filter may therefore drop an entry too, as long as it remembers that it did. A set that has lost track of a line sends a discovery broadcast on its next miss and reinstalls the entry from the answers. An entry that cannot be dropped safely is removed with a back-invalidation.

The slice is built in ASAP7 for a 943 ps clock (1.06 GHz). It consists of four copies of a bank partition, one discovery partition and the top that joins them. Ports, fields, registers and the outcome of colliding requests are specified in the interface document. This document covers the function, the pipeline and the physical plan.


Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 14 12

   * - Level and module
     - Instances
     - Contents
     - Estimate
     - Layers
   * - ``sf_slice``
     - top
     - ingress queue, steering and slot calendar, credits, notice and response merge, register port, reset synchronizer
     - 13,000 own cells
     - M1 to M7
   * - ``sf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 8 ways by 256 sets in four SRAMs, lookup pipeline, same-set forwarding, notice window
     - 19,000 cells
     - M1 to M6
   * - ``sf_discovery``
     - ``u_discovery``
     - trackers, hold list, snoop queue, match, replay
     - 19,000 cells at 24 trackers
     - M1 to M5

M8 and M9 carry power only. The slice has one clock (``core_clk`` on port ``clk``) and two modes, ``func`` at 943 ps and ``shift`` at 10 ns.


Function
========

Addresses and entries
---------------------

A request names a 40-bit line address L, which is physical address bits 45:6. L[4:0] select the slice upstream and are not stored. L[6:5] select the bank, L[14:7] the set and L[39:15] are the tag. Inside the slice a line is named by {tag, set, bank}, which is L[39:5].

A bank holds 256 sets of 8 ways. A way is valid when its presence vector is nonzero, so there is no separate valid bit. Besides its ways, each set has a pseudo-LRU tree, a 3-bit stash counter and a lost bit:

* The stash counter says how many lines may have been dropped from the set while a cluster still held them.
* The lost bit says that the set lost an entry to an uncorrectable error. Only reset clears it.

Lookups
-------

Every pass through a bank is a lookup. A lookup comes from a new request, from a reinstall (a discovery's answers are in) or from a replay (a held request is retried). All three take the same pipeline, bank slots and credits. The ops are read_shared, read_unique, evict and query, coded in the request word as given in the interface document.

Before its op is applied, a lookup forms the presence it will act on. This is the entry's presence vector (all 16 clusters if the way has a presence parity error), plus the unanswered targets of any back-invalidation of the line that is still pending. The holders reported in the response are this presence less the requester. The owned bit of the response is set when the entry is owned by a cluster other than the requester.

.. list-table:: Effect of each op on the entry
   :header-rows: 1
   :widths: 14 30 28 28

   * - Op
     - Hit
     - Miss, counter zero and lost bit clear
     - Miss, counter nonzero or lost bit set
   * - read_shared
     - requester added to presence, owned cleared unless the requester is the owner
     - allocate, presence = requester plus pending targets, not owned
     - no allocation, the lookup becomes a discovery
   * - read_unique
     - presence = requester, owned (the LLC invalidates every holder listed)
     - allocate, presence = requester, owned
     - no allocation, the lookup becomes a discovery
   * - evict
     - Requester's bit cleared, with the owned bit if it was the owner. The way is invalid once presence is zero. Holders are reported as 0.
     - no change, never discovers
     - no change, never discovers
   * - query
     - no change
     - no change, never discovers
     - no change, never discovers

A reserved op (codes 4 to 7) is answered as a query with the error bit set, and changes nothing, not even the pseudo-LRU tree.

The pseudo-LRU tree is touched on every hit (query and evict included) and on every allocation. The stash counter never counts down on an evict that misses. Such an evict may be crossing a back-invalidation of its own line, and counting down would then leave a dropped line elsewhere in the set uncovered. Counters can therefore stay high after clusters silently evict lines that we dropped. This costs discoveries but never coherence, and saturations are counted in the register map.

Victims, drops and back-invalidations
-------------------------------------

An allocation takes the lowest-numbered invalid way. If every way is valid it takes the pseudo-LRU victim, which is then handled by its own presence:

* A victim held by exactly one cluster, in a set whose counter is below 7, is dropped silently and the counter counts up.
* A victim held by more than one cluster, or any victim while the counter is 7, is removed with a back-invalidation to its holders. A single holder refused at counter 7 is counted as a saturation.

A back-invalidation holds a tracker on the victim's line until every target has answered. A later lookup of that line is not held, because it has met no discovery and keeps the 9-cycle bound. Its match returns the targets that have not answered yet, and the lookup counts them as present as described under Lookups. A read_shared therefore keeps them in the entry it allocates, and a read_unique lists them as holders for the LLC to invalidate.

The pseudo-LRU tree has 7 bits for 8 ways (*CPU-缓存的基础知识与设计策略*, section "LRU/Pseudo-LRU"). Bit 0 is the root and selects ways 0 to 3 when 0 and ways 4 to 7 when 1. Bits 1 and 2 split those halves into pairs, bit 1 for ways 0 to 3 and bit 2 for ways 4 to 7, 0 selecting the lower pair. Bits 3 to 6 pick the lower (0) or upper (1) way of pairs (0,1), (2,3), (4,5) and (6,7). The victim is found by following the bits from the root. Touching way w sets every bit on its path to point away from w. After reset the tree is zero and points at way 0.

Discovery
---------

A read_shared or read_unique that misses in a set whose counter is nonzero or whose lost bit is set allocates nothing and becomes a discovery. The discovery partition takes a tracker, broadcasts to all 16 clusters and collects 16 answers. The answers say whether each cluster holds the line and whether it holds it owned.

The reinstall then passes through the bank as a lookup of its own:

* If the line is already present, a newer request has overtaken the reinstall. The reinstall is cancelled, the discovered holders are discarded and the original request is answered as a hit on the present entry, with its op applied.
* Otherwise the reinstall allocates (with the victim rules above). Presence is the discovered holders merged with the request's own effect, and the counter counts down by one if any cluster answered that it held the line (never below zero). If no cluster held the line, the new entry holds the requester alone, as after a miss in a set whose counter is zero.
* Either way the response is the original request's, marked as discovered, and the tracker is told that the reinstall is done.

There is at most one discovery per line. A lookup whose line is under discovery is cancelled at compare and parked on that discovery's tracker. It learns this from the discovery partition's match, from the bank's own notice window, or (for two lookups that both start a discovery of one line) from the discovery partition when the second discover notice arrives. A parked lookup writes nothing but its corrected rows and sends no response. A tracker's own reinstall and its replays never match it, because the steering bus carries the source and tracker number of every lookup.

A tracker matches while its discovery is in flight and for 6 cycles after its reinstall's update, so that every lookup steered before that update has passed compare. Held requests replay one at a time, in the order they arrived, after the reinstall. A park that reaches a tracker which has already closed is replayed at once.

A replay that misses and needs a discovery reuses the tracker it was parked on while that tracker is still open for its line, which it is while its hold list is not empty. The tracker then discovers again and matches again, and its remaining held requests wait for that second reinstall. A replay whose tracker has closed takes a new tracker like any lookup.

Errors
------

A corrected single-bit tag error is written back corrected by the same lookup and counted. A lookup that meets an uncorrectable tag error in any way of its set invalidates that way (presence cleared, tag word written as zero) and sets the set's lost bit. If its op needs holders it then becomes a discovery. Otherwise it is answered with the error bit set and hit clear.

A presence parity error makes that way's presence read as all 16 clusters, and the way is written back as 0xFFFF with good parity. An uncorrectable error in the stash word reads as lost bit set and counter 7, and is written back that way. Every lookup writes its rows back, so a corrected error never outlives the lookup that found it.

Invariants
----------

* Every cluster that holds a line is in the line's presence vector, or is an unanswered target of a back-invalidation of the line, or the line has no entry and its set's counter is nonzero or its lost bit set.
* There is at most one entry per line, and at most one discovery per line.
* An owned entry has exactly one presence bit, unless a presence parity error has set all 16.
* A request that meets no discovery in flight is answered at most 9 cycles after acceptance. Requests that are parked or discover have no bound.

These rules are model-checked before the bank and discovery RTL is written, in a model of the messages and a cycle-by-cycle model of the bank pipeline with its forwarding, slot calendar, window and hold. Each counterexample becomes a testbench case.


Pipeline
========

Edges are counted from acceptance, which is edge 0. Boundary signals between partitions are registered on both sides.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Edge
     - Register
     - Level
     - Work
   * - 0
     - ingress
     - top
     - ``req_*`` captured beside the pins.
   * - 1
     - steer
     - top
     - Bank decode, slot calendar and credits. The lookup goes to its bank (``lk_*``) and its line to discovery for the match (``sm_*``).
   * - 2
     - bank input
     - bank
     - Lookup registered at the bank pins, driving the SRAM addresses. Discovery registers ``sm_*``.
   * - 3
     - read
     - SRAM
     - All four SRAMs read the set. Discovery registers the match (``mt_*``).
   * - 4
     - check
     - bank
     - Read data, syndromes, parity and the match registered.
   * - 5
     - compare
     - bank
     - Correction, tag compare, hit way, victim, forwarding, window check, park or discover. Rebuilt rows registered.
   * - 6
     - update
     - bank
     - Rebuilt rows written to all four SRAMs at this edge. Result and notice registered.
   * - 7
     - merge
     - top
     - One bank result a cycle towards the response. Notice to discovery (``nt_*``).
   * - 8
     - response
     - top
     - ``rsp_*`` driven from this register.

When the steering holds a lookup for one cycle, every edge from 1 on moves by one and the response register loads at edge 9. That is the bound.

Slot calendar
-------------

Every lookup reads its set at its SRAM read edge r and writes all four rebuilt rows at r + 3, whether or not anything changed. A lookup cannot know before compare whether it will write (a query that meets an uncorrectable error must invalidate a way and set the lost bit), so every lookup reserves its write slot. The steering keeps for each bank the dispatch slots of the last three lookups and never dispatches a lookup whose read would fall on a write slot. Two lookups to one bank are therefore never dispatched exactly three cycles apart, and a bank takes at most three lookups in any six cycles. Requests spread round-robin over the four banks visit each bank every fourth cycle and never conflict.

req_ready is registered. The steering lowers it early enough that no accepted request waits more than one cycle for its slot or behind a reinstall or replay. New requests have priority over reinstalls and replays, but a reinstall or replay that has waited 16 cycles with its credits available takes the next slot.

Same-set forwarding
-------------------

A lookup dispatched one or two cycles behind an older lookup to the same bank reads its rows before the older write reaches the SRAM. When both are to the same set, compare uses the older lookup's rebuilt rows instead of the rows read. The rebuilt rows stand in the register that compare loads at edge 5 and that the SRAMs take at edge 6. Compare takes them from that register of the lookup one ahead, or else from a copy of it delayed by one cycle for the lookup two ahead. Forwarded rows are already corrected. A lookup three behind cannot be dispatched, and from four behind the SRAM holds the written row.

A lookup one behind compares in the cycle before the older lookup's notice is registered, so the window below does not yet hold it. The lookup takes the older lookup's decision from the forwarded result instead. If its line is the older lookup's victim, it counts the back-invalidation targets as pending, and if the older lookup turned the same line into a discovery, it is parked.

Bank notice window
------------------

The discovery partition registers a notice in its tables two edges after the bank's update (merge, then its own register). A lookup steered at edge s has its match computed from those tables as they stand at s + 1. A lookup dispatched up to five cycles behind an older one therefore gets no match for the older lookup's notice. The bank covers that gap itself.

For 8 cycles after its update edge the bank keeps each line that it sent for back-invalidation (with the targets) or turned into a discovery. Compare checks the window as it checks the match:

* A lookup of a line sent for back-invalidation counts the targets as pending. It is not held.
* A lookup of a line turned into a discovery is cancelled and parked, unless it is that discovery's own reinstall or replay. Its park notice carries the line, and the discovery partition finds the tracker by line.

The youngest lookup not covered by the match compares four cycles after the older update, so 8 cycles leave four cycles of margin for the notice path. The window has 4 entries, reused in turn. A bank dispatches at most five lookups in any eight consecutive cycles (for example at cycles 0, 1, 2, 6 and 7), and each produces at most one notice, so an entry is overwritten no sooner than 7 cycles after it was written. That is still three cycles past the four that are needed.


Memories and row formats
========================

Each bank has four single-port SRAMs behind wrappers. The macros have no write mask, so every write is a full row built from the corrected read.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 52

   * - SRAM
     - Macro
     - Size (um)
     - Row contents
   * - tag0, tag1
     - fakeram_256x128
     - 16.72 x 84
     - ways 0 to 3 and ways 4 to 7, 32 bits a way
   * - presence
     - fakeram_256x128
     - 16.72 x 84
     - 8 presence vectors of 16 bits
   * - meta
     - fakeram7_256x32
     - 8.36 x 42
     - pseudo-LRU, presence parity, stash word

.. list-table:: Tag word of way w, at bits [32*(w%4) +: 32] of tag0 (ways 0 to 3) or tag1 (ways 4 to 7)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 24:0
     - tag (L[39:15])
   * - 25
     - owned
   * - 30:26
     - Hamming check bits c4 to c0 over bits 25:0
   * - 31
     - overall parity over bits 30:0

The presence row holds way w at bits [16*w +: 16].

.. list-table:: Meta row
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 6:0
     - pseudo-LRU tree
   * - 14:7
     - presence parity, bit 7 + w for way w (XOR of its 16 presence bits)
   * - 17:15
     - stash counter
   * - 18
     - lost bit
   * - 21:19
     - Hamming check bits c2 to c0 over the stash word {lost, counter}
   * - 22
     - overall parity over bits 21:15
   * - 31:23
     - zero

Both codes are Hamming codes extended with an overall parity bit. Data bit 0 takes codeword position 3, and each following data bit takes the next position that is not a power of two (5, 6, 7, 9 and so on). Check bit ci is the XOR of the data bits whose position has bit i set. The 26 bits of a tag word fill positions 3 to 31. The stash word fills positions 3, 5, 6 and 7 with counter bits 0 to 2 and then the lost bit. All zeros is a codeword, so the reset sweep leaves every row a valid codeword and every way invalid.


Discovery partition and credits
===============================

The discovery partition has ``TRACKER_ENTRIES`` trackers (24 planned, 16 to 24 accepted). Each holds one discovery or one back-invalidation, with the line, the original request, the targets expected and answered, the accumulated presence and owned bit, and the head of its hold list. A shared hold list of 32 entries keeps parked requests. A snoop queue orders broadcasts and back-invalidations onto ``snoop_*``. Each queue entry needs only a tracker number, because the tracker holds the line, the targets and the kind of message. Answers echo the tracker number and the line's bank and set bits, and an answer that fits no outstanding target is dropped and counted.

Every lookup can produce at most one tracker, one held request and one snoop message. The top counts the lookups in flight, from acceptance (or from the reinstall or replay handshake) until the free counts that discovery registers include the lookup's notice. The rules are:

* A new request is accepted only while, for trackers, hold entries and snoop entries alike, free minus in flight is at least 2.
* A reinstall or replay is taken only when no other reinstall or replay is in flight and free minus in flight is at least 1 for each.

So one tracker, one hold entry and one snoop entry are always left for the single reinstall or replay in flight. A full tracker table cannot deadlock. Back-invalidation trackers free as the mesh answers, and a discovery's reinstall always finds the tracker, hold entry and snoop entry it may need for a victim.

The sizes follow from the full rate. A new request is counted from acceptance at edge 0 until the free counts show its notice, which is registered in discovery at edge 8 and reaches the counts at edge 9. At one acceptance a cycle, ten lookups are in flight. Because req_ready is registered, the request accepted at the next edge must also be allowed for, and the reserve adds one more. Each resource therefore needs at least 12 free entries for one acceptance a cycle:

* Trackers: 24 planned. With the minimum of 16, the full rate still holds while 4 trackers are busy.
* Hold entries: 32.
* Snoop queue: 16 entries (tracker numbers).

A stalled ``snoop_ready`` fills the snoop queue and stops acceptance. It never delays a response already promised.


Reset
=====

``rst_n`` resets the whole coherence domain. The cluster caches and the mesh stop are reset with the slice, so no cluster holds a line across a reset and an empty filter is coherent afterwards. There is one clock domain, so this reset is the only one.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``clk`` at the top. The partitions take it through one more pipeline flop as a synchronous reset. ``req_ready``, ``reg_ack``, ``rsp_valid`` and ``snoop_valid`` are ANDed with the synchronizer output, so no handshake completes at an edge where reset is asserted. A reset clears the pipeline, every tracker, the hold list, the snoop queue, the counters and the registers. Requests that were accepted before it are never answered. After the release every bank sweeps its 256 rows to zero, all four banks together, and ``req_ready`` stays low until every bank has finished. The register port works from the release on. Answers to snoops sent before the reset find no busy tracker (or a reused tracker with other bank and set bits) and are dropped.


Partition ports
===============

Every partition has ``clk``, ``rst_n`` (synchronous, active low, from the top's synchronizer through one pipeline flop), ``scan_en``, ``test_mode``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``, with N = 4 for a bank and 8 for discovery. Every partition also has the register fabric ``rg_req``, ``rg_write``, ``rg_addr[7:0]`` and ``rg_wdata[31:0]`` in and ``rg_ack`` and ``rg_rdata[31:0]`` out, with the handshake of the top's register port. In the tables below, Edge is the edge after acceptance at which the driving register loads.

.. list-table:: sf_bank
   :header-rows: 1
   :widths: 34 8 10 48

   * - Signals
     - Dir
     - Edge
     - Use
   * - ``lk_valid``, ``lk_source[1:0]``, ``lk_op[2:0]``, ``lk_cluster[3:0]``, ``lk_id[11:0]``, ``lk_set[7:0]``, ``lk_tag[24:0]``, ``lk_tracker[4:0]``, ``lk_presence[15:0]``, ``lk_owned``
     - in
     - 1
     - Lookup from the steer register, one bus to all banks with a valid for each. Source 0 is a request, 1 a reinstall, 2 a replay. Presence and owned carry a reinstall's discovered holders.
   * - ``mt_discovery``, ``mt_tracker[4:0]``, ``mt_pending[15:0]``
     - in
     - 3
     - Discovery's match, to all banks. It gives a line under discovery (not the lookup's own tracker) and the unanswered back-invalidation targets.
   * - ``bank_id[1:0]``
     - in
     - tied
     - the bank's number, for the notice line
   * - ``rs_valid``, ``rs_respond``, ``rs_rsp[47:0]``
     - out
     - 6
     - Result. ``rs_respond`` is set when a response goes out, and ``rs_rsp`` is the ``rsp_data`` word.
   * - ``rs_notice[2:0]``, ``rs_line[34:0]``, ``rs_targets[15:0]``, ``rs_tracker[4:0]``, ``rs_op[2:0]``, ``rs_cluster[3:0]``, ``rs_id[11:0]``
     - out
     - 6
     - Notice codes: 0 none, 1 discover, 2 back_invalidate (victim line and targets), 3 park (line, request, tracker hint), 4 reinstall_done, 5 replay_done
   * - ``init_done``
     - out
     - 
     - the reset sweep has finished

.. list-table:: sf_discovery
   :header-rows: 1
   :widths: 34 8 10 48

   * - Signals
     - Dir
     - Edge
     - Use
   * - ``sm_valid``, ``sm_line[34:0]``, ``sm_source[1:0]``, ``sm_tracker[4:0]``
     - in
     - 1
     - the steered lookup, for the match
   * - ``mt_discovery``, ``mt_tracker[4:0]``, ``mt_pending[15:0]``
     - out
     - 3
     - match result to all banks
   * - ``nt_valid``, ``nt_notice[2:0]``, ``nt_line[34:0]``, ``nt_targets[15:0]``, ``nt_tracker[4:0]``, ``nt_op[2:0]``, ``nt_cluster[3:0]``, ``nt_id[11:0]``
     - in
     - 7
     - notice from the top's merge register
   * - ``dq_valid``, ``dq_source[1:0]``, ``dq_op[2:0]``, ``dq_cluster[3:0]``, ``dq_id[11:0]``, ``dq_line[34:0]``, ``dq_tracker[4:0]``, ``dq_presence[15:0]``, ``dq_owned``, with ``dq_ready`` in
     - out
     - 
     - reinstall or replay to the steering, taken when ``dq_ready`` is high
   * - ``free_trackers[4:0]``, ``free_holds[5:0]``, ``free_snoops[4:0]``
     - out
     - 
     - registered credit counts
   * - ``snoop_valid``, ``snoop_data[63:0]``, with ``snoop_ready`` in
     - out
     - 
     - to the slice's snoop port
   * - ``snoop_rsp_valid``, ``snoop_rsp_data[31:0]``
     - in
     - 
     - from the slice's snoop answer port
   * - ``slice_id[4:0]``
     - in
     - 
     - from the SLICE_ID register

The top has the ports listed in the interface document, with ``scan_in`` and ``scan_out`` 28 bits wide (four banks of 4, discovery 8, the top's own 4).


Floorplan
=========

Sizes
-----

Utilization counts cells, taps and macros over the core area, on the routed database without fill. The first cut below is sized from the cell estimates. Its figures are replaced from the first synthesis.

* Bank. The four macros take 3 x 1,404.5 + 351.1 = 4,565 um2. At about 0.14 um2 a cell (the ASAP7 mix of scan flops at 0.36 um2 and small gates), 19,000 cells take 2,660 um2. At 52% this gives (4,565 + 2,660) / 0.52 = 13,890 um2, about 118 x 118 um.
* Discovery. It has no macros and is mostly flops in its tables, so we take 0.17 um2 a cell. At 58% this gives 19,000 x 0.17 / 0.58 = 5,570 um2, about 75 x 75 um.

.. list-table:: Sizes to be filled from the first synthesis
   :header-rows: 1
   :widths: 16 18 16 16 16 18

   * - Level
     - Outline (um)
     - Cells, estimate
     - Cells, measured
     - Utilization, target
     - Utilization, measured
   * - ``sf_bank``
     - 118 x 118
     - 19,000
     - to be measured
     - 52%
     - to be measured
   * - ``sf_discovery``
     - 75 x 75
     - 19,000
     - to be measured
     - 58%
     - to be measured
   * - ``sf_slice``
     - L in 375 x 375
     - 13,000 own
     - to be measured
     - none set
     - to be measured

Outline and placement
---------------------

The slice is L-shaped in a bounding box of about 375 x 375 um. The LLC data-array partition takes the notch at the top right, x 130 to 375 and y 130 to 375, which is 43% of the box.

* Left arm: ``u_bank0`` directly above the elbow and ``u_bank1`` above it. Two banks take 236 um of the 245 um arm, so the channel between them is 9 um.
* Bottom arm: ``u_bank2`` right of the elbow and ``u_bank3`` beyond it, with the same 9 um channel.
* Elbow (x 0 to 130, y 0 to 130): ``u_discovery`` against the left edge at the bottom, and the top's own logic towards the inner corner.
* Channels between partitions are at most 10 um wide.

Bank pins sit on one horizontal edge, on M5, with ``clk`` at its middle. A bank has 317 signal pins. At one pin every fourth M5 track (0.192 um) they take 61 um of the 118 um edge. ``u_bank0`` and ``u_bank1`` face down (R0), and the top reaches ``u_bank1`` on M7 over ``u_bank0``. ``u_bank2`` and ``u_bank3`` are mirrored (MX) to face the notch edge. Because M7 is the only top signal layer over a bank and it runs vertically, a 10 um top channel along the notch edge carries the buses of ``u_bank3`` past ``u_bank2``.

Inside a bank the SRAMs sit against the edge away from the pins. The macros have all their pins on one long side (M4), so they stand in two facing pairs (tag0 with tag1, presence with meta), each pair around a channel of about 20 um. The channels hold the read capture and room for about five hold buffers on each SRAM input. The remaining 34 um band towards the pins holds the rest of the pipeline.

``u_discovery`` puts its snoop pins on its left edge, next to the slice's ``snoop_*`` pins, and its other 340 pins on its top and right edges towards the top's logic.

Slice pins
----------

* ``clk`` at the notch's inner corner (130, 130).
* ``req_*`` and ``rsp_*`` on the notch's two inner edges, within 60 um of the corner.
* ``snoop_*`` and ``snoop_rsp_*`` on the left edge beside ``u_discovery``.
* ``reg_*``, ``scan_*``, ``test_mode`` and ``rst_n`` on the bottom edge.


Clocking
========

The only functional clock is ``core_clk`` at 943 ps. Scan shift runs at 10 ns on the same pin. Every flop and SRAM clock pin targets 500 ps from the ``clk`` pin at SS, within 20 ps.

.. list-table:: Latency budget at SS (0.63 V, 100 C)
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Target
     - FF
   * - ``clk`` pin to each partition's ``clk`` port (tap)
     - 260 +- 8 ps
     - from each partition's own tree
   * - partition ``clk`` port to its flops and SRAM clock pins
     - 240 +- 10 ps
     - from each partition's own tree
   * - ``clk`` pin to the top's own flops
     - 500 +- 20 ps
     - measured at the top

The tap and partition budgets add to 500 +- 18 ps, inside the 20 ps that every instance is allowed around its assumed latency.

With 5% OCV on the branches below the root, the worst pair of sinks differs by 520 x 1.05 - 480 x 0.95 = 546 - 456 = 90 ps, against the 100 ps limit. The latest sink, 546 ps, is 49 ps under the 595 ps insertion limit. A spread of +- 30 ps would give 530 x 1.05 - 470 x 0.95 = 110 ps, which is why the sinks are held to +- 20 ps.

The top tree is our own. It is a buffered trunk from the corner up the left arm and along the bottom arm's channel, with the near taps padded to match the far ones. Each partition's constraints state its tap latency (``set_clock_latency -source``) and its SRAM-pin latency at SS and at FF, taken from its own tree. The flat run must land within 20 ps of them at every instance and both corners. SRAM clock pins are taken off the macro tree and balanced with the flops.

The LLC and the mesh stop take 380 ps of the cycle on ``req_*`` and ``rsp_*``, 470 ps on the snoop ports and 500 ps on the register port. Clock uncertainty is 28 ps for setup and 8 ps for hold.

Boundary paths are register to register with the top's wire between them. Port budgets count from the mean clock arrival at the registers, not from the ``clk`` pin. An output register launched at the mean arrival has 943 - 380 - 28 = 535 ps to the ``rsp_*`` pins, and after clock-to-output and the port buffer about 400 ps of that remain for wire. Port registers sit beside their pins.

Hold is repaired at FF with 5% OCV and the 8 ps hold uncertainty, and hold buffers must stay under 10% of cell area at each level.


Power
=====

The 3% static IR-drop limit is shared between the levels, because their drops add. The top grid gets 2% and each partition 1% (14 mV and 7 mV at the nominal 0.7 V). The drop is computed with 6 mW for each 256x128 macro and 2 mW for each 256x32, which gives 20 mW of macro power a bank and 80 mW for the slice.

* Partitions have M1 and M2 rails and straps on their top layers (bank M5 and M6, discovery up to M5), with supply pins on that top layer.
* SRAM supply pins (M4) are crossed by M5 straps.
* The top adds M7 straps that land on the banks' M6 pins. Over ``u_discovery``, whose M5 pins run vertically like the M7 straps, the top adds horizontal M6 straps to join them.
* M8 and M9 meshes are fed at the package bump sites given in the integration notes.


DFT
===

Every flop except the reset synchronizer is a scan flop with a synchronous reset, so the design has full scan. Chains hold at most 600 flops and are stitched by location inside each partition after the first global placement. Clock gates are ICGs whose test enable is high during shift (``scan_en``), so every gated register shifts. In ``test_mode`` the reset synchronizer passes ``rst_n`` straight through, so that the tester controls reset.

The chain counts give room for 2,400 flops in a bank (4 chains), 4,800 in discovery (8 chains) and 2,400 in the top's own logic (4 chains). The first synthesis reports the flop counts. A level that exceeds its room gets more chains, and the top's scan ports grow with it.


Throughput and latency
======================

One request is accepted per cycle when addresses spread across the banks. Each lookup holds its bank for two slots, its read and its write three cycles later. Requests spread round-robin visit a bank every fourth cycle, so a bank's next read comes one cycle after its last write and no lookup waits. The credits allow the full rate as derived above.

Every response to a request that meets no discovery in flight leaves at most 9 cycles after acceptance, because the LLC pipeline counts on it. The pipeline uses 8 of those cycles and the steering wait the ninth, so no stage is spare:

* Ingress and response registers sit at the pins, because the 380 ps port budgets leave no room for logic between pin and register.
* The steer register makes the bank decision and the slot calendar check, and the crossing to a bank takes a full cycle because boundaries are registered on both sides.
* The SRAM read, the syndrome check and the compare each take a cycle at 943 ps. Correction must finish before the tag compare, and the victim choice, forwarding and window check follow the compare.
* Compare also builds and encodes the new rows, which the SRAMs take at edge 6 while the result and notice are registered. The result then crosses back to the top's merge register in a full cycle.

Requests that are parked or discover have no bound.

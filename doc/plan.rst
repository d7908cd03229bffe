=================
Kinloss-SF slice
=================

Kinloss-SF is one slice of the snoop filter of a 64-core server processor. The chip has 32 slices, one beside each LLC slice. The filter holds no data. For every line it tracks it keeps a 25-bit tag, an owned bit and a 16-bit presence vector with one bit per four-core cluster, and it answers each LLC lookup with the clusters that must be snooped.

The hierarchy above the filter is non-inclusive, and clusters drop clean lines without telling anyone (*Why non-inclusive/non-exclusive caches*, section "Silent eviction of clean data"). The filter may therefore drop an entry too, as long as it remembers that it did. A set that has lost track of a line sends a discovery broadcast on its next miss and reinstalls the entry from the answers. An entry that cannot be dropped safely is removed with a back-invalidation.

The slice is built in ASAP7 for a 943 ps clock (1.06 GHz). It consists of four copies of a bank partition, one discovery partition and the top that joins them. Ports, fields, registers and the outcome of colliding requests are specified in the interface document.


Levels
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 12 12 12

   * - Level and module
     - Instances
     - Contents
     - Cells (registers), first synthesis
     - Cells, routed
     - Layers
   * - ``sf_slice``
     - top
     - ingress queue, steering and slot calendar, credits, notice and response merge, register port, reset synchronizer
     - 2,416 (743) own
     - 7,207 own
     - M1 to M7
   * - ``sf_bank``
     - ``u_bank0`` to ``u_bank3``
     - 8 ways by 256 sets in four SRAMs, lookup pipeline, same-set forwarding, notice window
     - 10,928 (2,263)
     - 13,715
     - M1 to M6
   * - ``sf_discovery``
     - ``u_discovery``
     - trackers, hold list, snoop queue, match, replay
     - 16,584 (4,340)
     - 20,379
     - M1 to M5

Routed counts leave out taps and fill. The slice holds 4 x 13,715 + 20,379 + 7,207 = 82,446 routed cells, about 82,000, from about 30,000 unique synthesized cells.

The requirements estimated 19,000 cells for a bank, 19,000 for discovery and 13,000 for the top's own logic, 51,000 unique and 108,000 placed. Those estimates were high. The function is as planned, and the design was neither padded nor cut to meet them.

``TRACKER_ENTRIES`` is 24, the largest value allowed and the one nearest the discovery estimate. Trial runs gave 14,236 cells at 20 trackers and 11,964 at 16.

Cells are LVT, RVT and SLVT, and SLVT is held to at most 28% of the cells at each level. Routed, SLVT makes up 2.3% of the cells in a bank, 4.6% in discovery and none in the top.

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

Every pass through a bank is a lookup. A lookup comes from a new request, from a reinstall (a discovery's answers are in) or from a replay (a held request is retried). All three take the same pipeline and bank slots. The ops are read_shared, read_unique, evict and query, coded in the request word as given in the interface document.

Before its op is applied, a lookup forms the presence it will act on. This is the entry's presence vector (all 16 clusters if the way has a presence parity error), plus the unanswered targets of any back-invalidation of the line that is still pending. The holders reported in the response are this presence less the requester. The owned bit of the response says that one of these holders owns the line, so it is never set for the requester's own mark. After a discovery it says that a cluster other than the requester answered owned.

.. list-table:: Effect of each op on the entry
   :header-rows: 1
   :widths: 14 30 28 28

   * - Op
     - Hit
     - Miss, counter zero and lost bit clear
     - Miss, counter nonzero or lost bit set
   * - read_shared
     - requester and pending targets added to presence, owned cleared
     - allocate, presence = requester plus pending targets, not owned
     - no allocation, the lookup becomes a discovery
   * - read_unique
     - presence = requester, owned (the LLC invalidates every holder listed)
     - allocate, presence = requester, owned (pending targets are listed as holders only)
     - no allocation, the lookup becomes a discovery
   * - evict
     - Requester's bit cleared. The owned mark stays while other clusters remain, because an evict that crossed a read_unique comes from a cluster that no longer holds the line. The way is invalid once presence is zero. Holders and owned are reported as 0.
     - no change, never discovers
     - no change, never discovers
   * - query
     - no change
     - no change, never discovers
     - no change, never discovers

Adding the pending targets on a read_shared hit is conservative. The targets may already have dropped their copies, and the entry then names a few clusters too many until they evict or are invalidated.

A reserved op (codes 4 to 7) behaves exactly as a query, including the pseudo-LRU touch on a hit, and sets the error bit of its response.

The pseudo-LRU tree is touched on every hit (query, evict and reserved ops included) and on every allocation. The stash counter never counts down on an evict that misses. Such an evict may be crossing a back-invalidation of its own line, and counting down would then leave a dropped line elsewhere in the set uncovered. Counters can therefore stay high after clusters silently evict lines that we dropped. This costs discoveries but never coherence, and saturations are counted in the register map.

Victims, drops and back-invalidations
-------------------------------------

An allocation takes the lowest-numbered invalid way. If every way is valid it takes the pseudo-LRU victim, which is then handled by its own presence:

* A victim held by exactly one cluster, in a set whose counter is below the bank's DROP_LIMIT, is dropped silently and the counter counts up.
* A victim held by more than one cluster, or any victim while the counter is at or above DROP_LIMIT, is removed with a back-invalidation to its holders. A single holder refused so is counted as a saturation.

DROP_LIMIT is a bank register of release 1.2 (section Release 1.2, the drop limit). Its reset value is 7, the counter's ceiling, which is the only limit that releases 1.0 and 1.1 have.

A back-invalidation holds a tracker on the victim's line until every target has answered. A later lookup of that line is not held, because it has met no discovery and keeps the 9-cycle bound. Its match returns the targets that have not answered yet, and the lookup counts them as present as described under Lookups.

The pseudo-LRU tree has 7 bits for 8 ways (*CPU-缓存的基础知识与设计策略*, section "LRU/Pseudo-LRU"). Bit 0 is the root and selects ways 0 to 3 when 0 and ways 4 to 7 when 1. Bits 1 and 2 split those halves into pairs, bit 1 for ways 0 to 3 and bit 2 for ways 4 to 7, 0 selecting the lower pair. Bits 3 to 6 pick the lower (0) or upper (1) way of pairs (0,1), (2,3), (4,5) and (6,7). The victim is found by following the bits from the root. Touching way w sets every bit on its path to point away from w. After reset the tree is zero and points at way 0.

Discovery
---------

A read_shared or read_unique that misses in a set whose counter is nonzero or whose lost bit is set allocates nothing and becomes a discovery. The discovery partition takes a tracker, broadcasts to all 16 clusters and collects 16 answers. The answers say whether each cluster holds the line and whether it holds it owned.

The reinstall then passes through the bank as a lookup of its own:

* If the line is already present, a newer request has overtaken the reinstall. The reinstall is cancelled, the discovered holders are discarded and the original request is answered as a hit on the present entry, with its op applied.
* Otherwise the reinstall allocates (with the victim rules above). Presence is the discovered holders merged with the request's own effect, and the counter counts down by one if any cluster answered that it held the line (never below zero). If no cluster held the line, the new entry holds the requester alone, as after a miss in a set whose counter is zero.
* Either way the response is the original request's, with ``discovered`` set, and the tracker is told that the reinstall is done or cancelled.

There is at most one discovery per line. A lookup whose line is under discovery is cancelled at compare and parked on that discovery's tracker. It learns this from the discovery partition's match, from the bank's own notice window, or (for two lookups that both start a discovery of one line) from the discovery partition when the second discover notice arrives. A parked lookup writes nothing but its corrected rows and sends no response. A tracker's own reinstall and its replays never match it, because the steering bus carries the source and tracker number of every lookup.

A tracker matches its line from the time it opens until it closes. It closes once its hold list is empty, no reinstall or replay of it is in flight, at least 7 cycles have passed since the notice of its last reinstall or replay reached the discovery partition, and no park that its match produced is still on its way. Held requests replay one at a time, in the order they arrived, after the reinstall's 7 cycles. A newer request to the line that is steered while the tracker is open parks behind them, so no request overtakes an older held one. The protocol models document (section Findings) shows the trace that this rule closes. A tracker that stopped matching 6 cycles after its reinstall let a new request discover the line again and be parked ahead of a request still held.

A request's match is taken one edge after its steering, and its park notice reaches the discovery partition 6 edges after that. Each tracker therefore counts 5 cycles from every edge at which its match hits, and it cannot close at that edge or while the count runs. Every park finds its tracker open and joins the hold list behind the requests held before it, and a younger request of the line that is steered meanwhile is matched and parks behind it. This order matters most when both requests come from one cluster. A cluster that evicts a line and reads it again must see the evict take effect first, or the evict's replay would remove the cluster from an entry that the read has just filled, while the cluster holds the line. The 7 cycles are one more than a request steered without delay needs, so a request that waits a cycle for its bank slot is matched as well. A park notice that finds no open tracker for its line would open a tracker with the request held and replay it at once. With these rules no park reaches a closed tracker (protocol models document, pipeline model), and that path is kept only as a safe default.

A replay that misses and needs a discovery restarts the tracker it was parked on. The tracker is still open, since it cannot close while its replay is in flight. It broadcasts again, and its remaining held requests wait for the second reinstall. Every replay response has ``discovered`` set, because the request met a discovery and has no latency bound.

Errors
------

A corrected single-bit tag error is written back corrected by the same lookup and counted. A lookup that meets an uncorrectable tag error in any way of its set invalidates that way (presence cleared, tag word written as zero) and sets the set's lost bit. If it is a request or replay whose op needs holders, it then becomes a discovery. A request or replay of another op is answered with the error bit set and hit clear. A reinstall carries fresh answers for its own line, so it completes as usual (hit or allocation) with the error bit set.

A presence parity error makes that way's presence read as all 16 clusters, and the way is written back as 0xFFFF with good parity. An uncorrectable error in the stash word reads as lost bit set, with the counter bits used as read, and the word is written back with the lost bit set and new check bits. Every lookup writes its rows back, so a corrected error never outlives the lookup that found it.

Invariants
----------

* Every cluster that holds a line is in the line's presence vector, or is an unanswered target of a back-invalidation of the line, or the line has no entry and its set's counter is nonzero or its lost bit set.
* There is at most one entry per line, and at most one discovery per line.
* An owned entry has exactly one presence bit, unless a presence parity error has set all 16.
* A request that meets no discovery in flight is answered at most 9 cycles after acceptance. Requests that are parked or discover have no bound.

These rules were model-checked before the bank and discovery RTL was written, in a model of the messages and a cycle-by-cycle model of the bank pipeline with its forwarding, slot calendar, window and hold (see the protocol models document). Each counterexample became a testbench case.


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
     - Read data, syndromes, parity, the notice window and the match registered.
   * - 5
     - update register
     - bank
     - Correction, tag compare, hit way, victim, forwarding, window check, park or discover. The rebuilt rows and the result are registered.
   * - 6
     - write and result
     - bank
     - Rebuilt rows written to all four SRAMs at this edge. Result and notice registered on ``rs_*``, and the delayed copy for forwarding loaded.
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

Every lookup reads its set at its SRAM read edge r and writes all four rebuilt rows at r + 3, whether or not anything changed. A lookup cannot know before compare whether it will write (a query that meets an uncorrectable error must invalidate a way and set the lost bit), so every lookup reserves its write slot. The steering keeps for each bank the issue slots of the last three lookups and never issues a lookup whose read would fall on a write slot. Two lookups to one bank are therefore never issued exactly three cycles apart, and a bank takes at most three lookups in any six cycles. Requests spread round-robin over the four banks visit each bank every fourth cycle and never conflict.

``req_ready`` is registered. Its flop also reads ``req_valid`` and the bank bits ``req_data[6:5]`` from the pins, so that the steering knows the bank of the request that is being accepted while it decides on the next one. Round-robin traffic is then accepted every cycle, and no accepted request waits more than one cycle for its slot. New requests have priority over reinstalls and replays. A reinstall or replay that has waited 16 cycles with its credits available takes the next free slot, and ``req_ready`` is lowered for it.

Same-set forwarding
-------------------

A lookup issued one or two cycles behind an older lookup to the same bank reads its rows before the older write reaches the SRAM. When both are to the same set, compare uses the older lookup's rebuilt rows instead of the rows read. Compare takes them from the update register of the lookup one ahead, or else from the copy loaded one cycle later for the lookup two ahead. Forwarded rows are already corrected. A lookup three behind cannot be issued, and from four behind the SRAM holds the written row.

A lookup one or two behind also compares before the older lookup's notice is in the window below. It takes the older lookup's notice from the same two registers instead. If its line is the older lookup's victim, it counts the back-invalidation targets as pending. If the older lookup turned the same line into a discovery, a new request is parked.

Bank notice window
------------------

The discovery partition registers a notice at edge 8 of the lookup that sent it, and its tables change at edge 9. A lookup steered at edge t has its match computed from the tables as they stand after edge t + 1. A lookup steered up to six cycles behind an older one therefore gets no match for the older lookup's notice. Forwarding covers lookups one and two behind, the slot calendar rules out three behind, and the bank covers four to six behind itself.

For 8 cycles after its write edge (edge 6) the bank keeps each line that it sent for back-invalidation (with the targets, also from a done notice) or turned into a discovery. Compare checks the window as it checks the match:

* A lookup of a line sent for back-invalidation counts the targets as pending. It is not held.
* A new request of a line turned into a discovery is cancelled and parked. Its park notice carries the line, and the discovery partition finds the tracker by line.

The window parks only new requests. A reinstall or replay is never parked by it, because a line has only one discovery and a discovery's own reinstall would otherwise be parked when its answers return within the window.

A lookup reads the window in its read cycle, between edges 3 and 4, so an entry written at the older lookup's edge 6 is seen by lookups 3 to 10 cycles behind. Those four to six behind need it, which leaves four cycles of margin for the notice path. The window has 5 entries, reused in turn. No two lookups to a bank issue three cycles apart, so a bank takes at most five lookups in any eight consecutive cycles (for example at cycles 0, 1, 2, 6 and 7). Each makes at most one window entry, so a live entry is never overwritten.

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

The discovery partition has ``TRACKER_ENTRIES`` trackers (24, with 16 to 24 accepted). Each holds one discovery or one back-invalidation, with the line, the original request, the targets expected and answered, the accumulated presence and owned bit, and the list of its held requests. A shared hold list of 32 entries keeps parked requests. The snoop queue orders broadcasts and back-invalidations onto ``snoop_*``. It holds tracker numbers, one entry per tracker, because a tracker queues at most one message at a time and holds the line, the targets and the kind of message itself. So every tracker owns its snoop slot, and the snoop queue needs no credit. Answers echo the tracker number and the line's bank and set bits, and an answer that fits no outstanding target is dropped and counted.

Bank notices
------------

A bank result carries at most one notice, with the lookup's source (``rs_source``). Any notice from a reinstall or replay also tells discovery that this lookup is over, because only one reinstall or replay is in flight at a time.

.. list-table::
   :header-rows: 1
   :widths: 6 22 40 32

   * - Code
     - Notice
     - Sent when
     - ``rs_line``, ``rs_targets`` and ``rs_tracker``
   * - 0
     - none
     - a request answered without a victim to back-invalidate
     - unused
   * - 1
     - discover
     - a request or replay misses (or meets an uncorrectable tag error) and needs a discovery
     - the request's line. For a replay, the tracker it was parked on, which restarts.
   * - 2
     - back_invalidate
     - a request allocates over a victim that cannot be dropped
     - the victim's line and its holders
   * - 3
     - park
     - the lookup's line is under discovery
     - the request's line and the match's tracker. Discovery joins the open tracker of the line, or opens one if none is open.
   * - 4
     - reinstall_done
     - a reinstall allocated, or had nothing to allocate
     - With ``rs_targets`` nonzero the reinstall also evicted a shared victim, and discovery back-invalidates ``rs_line`` (the victim's line) to ``rs_targets``.
   * - 5
     - replay_done
     - a replay was answered
     - as for reinstall_done
   * - 6
     - reinstall_cancelled
     - a reinstall found its line present and was answered as a hit
     - the tracker, counted in CANCELLED_REINSTALLS

Credits
-------

Every lookup can produce at most one tracker and one held request. The top counts the lookups in flight. A new request counts from the edge after its acceptance, and a reinstall or replay from its issue, until 10 edges after its issue (the edge at which the steer register takes it). Discovery registers a lookup's notice 7 edges after the steer register, changes its tables one edge later and registers its free counts (``free_trackers``, ``free_holds``) 9 edges after the steer register. The top's copy of the counts takes the notice at 10 edges, the edge at which the lookup leaves the count. An answer taken at edge a frees its back-invalidation's tracker at a + 2. Discovery registers the free count at a + 3 and the top's copy takes it at a + 4, so the ``req_ready`` flop counts the tracker free from edge a + 5. The rules are:

* A new request is admitted by the ``req_ready`` flop only while, for trackers and hold entries alike, free minus in flight minus the requests accepted at this and the previous edge minus a reinstall or replay waiting in the top is at least 2.
* A reinstall or replay issues only when no other reinstall or replay has issued in the last 10 edges, and free minus in flight minus the requests accepted at this and the previous edge is at least 1 for each.

So one tracker and one hold entry are always left for the single reinstall or replay in flight. A full tracker table cannot deadlock. Back-invalidation trackers free as the mesh answers, and a discovery's reinstall always finds the tracker it may need for a victim. That tracker brings its own snoop slot.

The sizes follow from the full rate. When the ``req_ready`` flop decides, the count holds the 10 requests accepted from 11 to 2 edges earlier. Two more have been accepted and are not yet counted, the request to be admitted needs one entry and one entry is kept back. Each resource therefore needs at least 14 free entries for one acceptance a cycle:

* Trackers: 24. The full rate holds while at most 10 trackers are busy, or 2 with the minimum of 16.
* Hold entries: 32. The full rate holds while at most 18 requests are held.
* Snoop queue: 24 entries of tracker numbers, one for each tracker.

A stalled ``snoop_ready`` keeps trackers busy, and acceptance stops once the tracker credit runs short. It never delays a response already promised.

``rsp_valid`` has no backpressure, and the steering issues at most one lookup a cycle, so at most one bank result and one notice arrive in any cycle.


Reset
=====

``rst_n`` resets the whole coherence domain. The cluster caches and the mesh stop are reset with the slice, so no cluster holds a line across a reset and an empty filter is coherent afterwards. There is one clock domain, so this reset is the only one.

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer on ``clk`` at the top. The partitions and the top's own logic take it through one more pipeline flop each as a synchronous reset. ``req_ready``, ``reg_ack``, ``rsp_valid`` and ``snoop_valid`` are ANDed with the synchronizer output, and so is the ``snoop_ready`` that discovery sees, so no handshake completes at an edge where reset is asserted. A reset clears the pipeline, every tracker, the hold list, the snoop queue, the counters and the registers. Requests that were accepted before it are never answered. After the release every bank sweeps its 256 rows to zero, all four banks together, and ``req_ready`` stays low until every bank has finished. The register port works from the release on. Answers to snoops sent before the reset find no busy tracker (or a reused tracker with other bank and set bits) and are dropped.


Partition ports
===============

Every partition has ``clk``, ``rst_n`` (synchronous, active low, from the top's synchronizer through one pipeline flop), ``scan_en``, ``test_mode``, ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``, with N = 4 for a bank and 8 for discovery. The RTL ties ``scan_out`` to 0, and the chains are stitched after placement. Every partition also has the register fabric ``rg_req``, ``rg_write``, ``rg_addr[7:0]`` and ``rg_wdata[31:0]`` in and ``rg_ack`` and ``rg_rdata[31:0]`` out. The top holds ``rg_req`` high until ``rg_ack`` and drops it in the cycle after. A partition raises ``rg_ack`` for one cycle, with ``rg_rdata``, at most 4 edges after ``rg_req`` rises at its pins. In the tables below, Edge is the edge after acceptance at which the driving register loads.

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
   * - ``rs_notice[2:0]``, ``rs_source[1:0]``, ``rs_line[34:0]``, ``rs_targets[15:0]``, ``rs_tracker[4:0]``, ``rs_op[2:0]``, ``rs_cluster[3:0]``, ``rs_id[11:0]``
     - out
     - 6
     - notice (codes under Bank notices) with the lookup's source and request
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
   * - ``nt_valid``, ``nt_notice[2:0]``, ``nt_source[1:0]``, ``nt_line[34:0]``, ``nt_targets[15:0]``, ``nt_tracker[4:0]``, ``nt_op[2:0]``, ``nt_cluster[3:0]``, ``nt_id[11:0]``
     - in
     - 7
     - notice from the top's merge register
   * - ``dq_valid``, ``dq_source[1:0]``, ``dq_op[2:0]``, ``dq_cluster[3:0]``, ``dq_id[11:0]``, ``dq_line[34:0]``, ``dq_tracker[4:0]``, ``dq_presence[15:0]``, ``dq_owned``
     - out
     - 
     - Reinstall or replay to the steering. Discovery holds it steady until it transfers.
   * - ``dq_ready``
     - in
     - 
     - Registered in the top. High means that the top's replay register will be empty after this edge. A transfer happens at an edge where ``dq_valid`` and ``dq_ready`` are both high.
   * - ``free_trackers[4:0]``, ``free_holds[5:0]``
     - out
     - 10
     - registered credit counts, showing a notice 9 edges after the lookup's steer register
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

Utilization counts cells, taps and macros over the core area. Each partition is sized from its synthesized netlist. We take the cell area, add the growth when every flop becomes a scan flop, add 12% for the clock tree and repair and, in a bank, room for five hold buffers on each SRAM input, and divide by the target utilization.

* Bank. In run 11, (1,555 + 165) x 1.12 + 166 = 2,093 um2 of logic and 3 x 1,404.5 + 351.1 = 4,565 um2 of macros make 6,657 um2, and at 53%, the middle of the specification's 52% to 54%, a core of 12,561 um2. The height is the side of that square rounded to the nearest multiple of 2.16 um, the least common multiple of the 0.27 um row and the 0.048 um M4 pitch, so that the SRAMs flush with the top edge keep their M4 pins on tracks. It must also be at least the SRAM height plus a 24 um strip of logic (108 um). This gives 112.32 um. The width takes up the rest of the area, rounded up to ten sites, and is also 112.32 um.
* Discovery. (2,499 + 316) x 1.12 = 3,153 um2 of logic at 58% make 5,436 um2. The width is rounded up to ten sites and the height to whole rows, 73.98 x 73.71 um.

The cells average 0.142 um2 in a bank and 0.151 um2 in discovery.

.. list-table:: Partition sizes
   :header-rows: 1
   :widths: 18 22 20 20 20

   * - Level
     - Core (um)
     - Cells, synthesis
     - Utilization, target
     - Utilization, routed
   * - ``sf_bank``
     - 112.32 x 112.32
     - 10,928
     - 53%
     - 52.3%
   * - ``sf_discovery``
     - 73.98 x 73.71
     - 16,584
     - 58%
     - 59.1%

Outline and placement
---------------------

The slice is L-shaped. The notch corner stands at the bank width plus the 10 um notch channel in x, and at the bank height plus 10 um in y, both rounded down to the 0.27 um grid. Each outer side is the corner plus two banks plus the 9 um channel between them, rounded up to the same grid. With the bank at 112.32 x 112.32 um the corner is at (122.31, 122.31) and the bounding box is 356.13 x 356.13 um (126,829 um2). The LLC data-array partition takes the notch at the top right, 233.82 x 233.82 um, which is 43% of the box, and the L covers 72,157 um2.

* Left arm: ``u_bank0`` directly above the elbow and ``u_bank1`` against the top edge, 9.18 um apart.
* Bottom arm: ``u_bank2`` right of the elbow and ``u_bank3`` at the right edge, 8.64 um apart. Bank x positions are on a 0.432 um step, the common multiple of the site and the M5 pitch, so that the banks' M5 pins land on the top's tracks. ``u_bank3`` therefore stops 0.16 um short of the right edge.
* The inner bank of each arm is 9.99 um from the notch.
* Elbow: ``u_discovery`` in the bottom left corner, and the top's own logic towards the inner corner.

Partition pins sit on one horizontal edge, on M5, with ``clk`` at its middle. A bank has 318 signal pins along its bottom edge. ``u_bank0`` and ``u_bank1`` face down (R0), and the top reaches ``u_bank1`` on M7 over ``u_bank0``. ``u_bank2`` and ``u_bank3`` are mirrored (MX) to face the notch edge. Because M7 is the only top signal layer over a bank and it runs vertically, the top's channel along the notch edge carries the buses of ``u_bank3`` past ``u_bank2``. ``u_discovery`` has every pin on its top edge, with the snoop ports in its left third, nearest the slice's ``snoop_*`` pins.

Inside a bank the four SRAMs stand upright against the top edge, away from the pins. The macros have all their pins on one long side (M4), so they stand in two facing pairs (tag0 with tag1, presence with meta), each pair around a channel of 26.9 um that opens onto the logic below. A soft blockage keeps global placement out of a 6 um strip beside each SRAM pin edge, so that repair can put hold buffers there. The 28.3 um band below the SRAMs holds the rest of the pipeline.

Slice pins
----------

* ``clk`` at the notch's inner corner.
* ``req_*`` on the notch's vertical edge (M4) and ``rsp_*`` on its horizontal edge (M5), both within 58 um of the corner.
* ``snoop_*`` and ``snoop_rsp_*`` on the left edge above ``u_discovery``.
* ``reg_*``, ``scan_*``, ``test_mode`` and ``rst_n`` on the bottom edge right of ``u_discovery``.


Clocking
========

The only functional clock is ``core_clk`` at 943 ps, and at 833 ps in the 1.2 GHz grade (section Port budgets of the 1.2 GHz grade below; integration notes, section The 1.2 GHz grade). Scan shift runs at 10 ns on the same pin in both. Every flop and SRAM clock pin targets 500 ps from the ``clk`` pin at SS, within 20 ps.

.. list-table:: Clock latency at SS (0.63 V, 100 C) and FF
   :header-rows: 1
   :widths: 40 18 24 18

   * - Segment
     - Budget, SS
     - Measured, SS
     - Measured, FF
   * - ``clk`` pin to each partition's ``clk`` port (tap), flat, run 14
     - 260 ps assumed, 252 ps (banks) and 256 ps (discovery) aimed
     - 249.4 to 256.9 ps
     - 144.2 to 150.2 ps
   * - bank ``clk`` port to its flops, bank alone, run 11
     - 240 +- 10 ps
     - mean 245.8 ps
     - mean 143.6 ps
   * - discovery ``clk`` port to its flops, discovery alone, run 04
     - 240 +- 10 ps
     - 234.8 to 247.0 ps, mean 239.2 ps
     - mean 141.4 ps
   * - bank ``clk`` port to its SRAM clock pins, bank alone, run 11
     - 240 +- 10 ps
     - mean 240.1 ps
     - mean 149.3 ps
   * - ``clk`` pin to the SRAM clock pins, flat, run 14
     - 500 ps assumed
     - 497.7 to 508.0 ps
     - 299.1 to 306.9 ps

Figures for a partition alone are taken on its routed database from its own ``clk`` port. The bank's tree has 14.6 ps of skew in run 11. The flat figures come from the flat run on the routed views of every level, which also gives each instance's figures, the insertion delay, the skew and the slack (integration notes, sections Clock and Clock distribution and hold closure).

Flat, a bank's flops arrive up to 267 ps after its tap and its SRAM pins up to 256 ps, and discovery's flops up to 266 ps. This is later than the partitions alone show, because the tap's slew is the trunk's and not that of a port driver. The bank taps are therefore aimed 8 ps under the 260 ps that the partitions assume and discovery's 4 ps under, which centres the flops and SRAM pins in the 500 +- 20 ps window. The route moves a tap by a few ps from its aim, and each aim carries an offset for the difference that earlier routed runs measured. In run 14, the release run, every tap and SRAM pin lies within the 20 ps allowed around its assumption. ``u_discovery``'s tap landed 0.9 ps after its aim, and its latest flop lies 1.5 ps outside the 500 +- 20 ps window. That flop sets the slice's insertion delay, which stays 73.5 ps under the limit.

With 5% OCV on the branches below the root, the worst pair of sinks differs by 520 x 1.05 - 480 x 0.95 = 546 - 456 = 90 ps, against the 100 ps limit. The latest sink, 546 ps, is 49 ps under the 595 ps insertion limit. A spread of +- 30 ps would give 530 x 1.05 - 470 x 0.95 = 110 ps, which is why the sinks are held to +- 20 ps.

The top tree is our own. It is a buffered trunk from the corner up the left arm and along the bottom arm's channel, with the near taps padded to match the far ones. The top's own flops are aimed at 505 ps, and the earliest sink of the flat skew is one of them. Each partition's constraints state its tap latency (``set_clock_latency -source``) and, for a bank, its SRAM-pin latency, taken from its own tree. The flat run must land within 20 ps of them at every instance and both corners. SRAM clock pins are taken off the macro tree and balanced with the flops.

The LLC and the mesh stop take 380 ps of the cycle on ``req_*`` and ``rsp_*``, 470 ps on the snoop ports and 500 ps on the register port. Clock uncertainty is 28 ps for setup and 8 ps for hold.

Boundary paths are register to register with the top's wire between them. Port budgets count from the mean clock arrival at the registers, not from the ``clk`` pin. An output register launched at the mean arrival has 943 - 380 - 28 = 535 ps to the ``rsp_*`` pins, and after clock-to-output and the port buffer about 400 ps of that remain for wire. Port registers sit beside their pins. The one path from the pins into logic is ``req_valid`` and ``req_data[6:5]`` into the ``req_ready`` flop. The budgets of every partition and slice port are listed in the integration notes, section Port budgets.

Hold is repaired at FF with 5% OCV and the 8 ps hold uncertainty, and hold buffers must stay under 10% of cell area at each level. The integration notes (section Clock distribution and hold closure) give the hold buffers of each level by path class and corner, and their share.

The SRAMs have typical timing views only, which every timing run derates by 10% either way at both corners. The timing of paths through an SRAM is therefore an estimate.


Port budgets of the 1.2 GHz grade
---------------------------------

The 1.2 GHz grade runs the same slice at 833 ps. The slice's own budgets scale with the period, since the
LLC pipeline and the mesh stop run on the same faster clock: 336 ps on ``req_*`` and ``rsp_*``, 415 ps on
the snoop ports and 442 ps on the register port. The partitions' budgets are not the release's 60% split
scaled down: each class is derived from what the slice's side and the partition's side need, as the
levels placed at 833 ps with the release's floorplans measured them (run 16, worst path of each class at
SS). Where one side holds logic, it gets what it needs with about 5% of the period in hand, and the other
side the rest. Where both sides are a register and a buffer or two, the 60% split stays.

.. list-table:: Partition port budgets at 833 ps, outside the pin from the mean clock arrival
   :header-rows: 1
   :widths: 26 12 62

   * - Class
     - Outside
     - Derivation
   * - bank ``lk_*`` in
     - 540 ps
     - The steer register's fan-out to all four banks takes 495 ps placed; inside, a lookup pin reaches its
       register in about 60 ps.
   * - bank ``mt_*`` in
     - 560 ps
     - Discovery's match register, its output buffer and the wire across the slice take 511 ps placed;
       inside, 35 ps to the check register.
   * - bank ``rs_*`` and ``init_done`` out, ``rg_ack`` and ``rg_rdata`` out
     - 620 ps
     - A register, an inverter and a buffer inside: 126 ps from the clock pin of the latest flop, which
       arrives 38 ps after the reference with 5% OCV on the tree, and the 28 ps uncertainty (run 17). The
       merge of results and answers outside takes up to 601 ps placed, with the bank's clock-to-output.
       The budget stands between the two needs: at 680 and 650 ps the bank came out only 3 and 2 ps inside
       its budget after routing.
   * - bank ``rg_*`` in
     - 510 ps
     - The register port's address reaches the far bank in 476 ps placed; inside, the read multiplexer
       takes 246 ps to ``rg_rdata``.
   * - discovery ``mt_*`` out
     - 620 ps
     - As the banks' results: a register and a buffer inside, the wire and the banks' side outside.
   * - discovery ``snoop_ready``, ``snoop_rsp_*``, ``slice_id`` in
     - 505 ps
     - The mesh stop's 415 ps, then the top's input buffer and one gate (50 ps in SLVT), and what flat
       timing adds to a port path over the partition alone: 5% OCV on both sides of the trunk to the tap
       (26 ps) and the slice's mean arrival, 7 ps later than the partition's (run 16). Inside, the snoop
       counter's increment and decrement take the remaining 328 ps.
   * - every other class, and scan and test ports
     - 500 ps
     - 60% of the period: both sides hold 100 to 200 ps of logic at most, and flat timing left them 70 ps
       and more (run 16).

The release keeps its 60% split at 943 ps (566 ps outside every partition pin). Each grade's budgets are
in its parameter file (``constraints/LEVEL/grade.tcl`` and ``grade_1200.tcl``), and its sign-off
configuration lists them port by port.


Power
=====

The 3% static IR-drop limit is shared between the levels, because their drops add. The top grid gets 2% and each partition 1% (14 mV and 7 mV at the nominal 0.7 V).

* Partitions have M1 and M2 rails and straps on their top layers (bank M5 and M6, discovery up to M5), with supply pins on that top layer.
* SRAM supply pins (M4) are crossed by M5 straps.
* The top adds M7 straps that land on the banks' M6 pins. Over ``u_discovery``, whose M5 pins run vertically like the M7 straps, the top adds horizontal M6 straps to join them.
* M8 and M9 meshes are fed at the package bumps (integration notes, section Power bumps).

Power is taken from each partition's own sign-off run on the workload, and the top's drop is computed with those figures for its partitions. The SRAMs are counted at the specification's estimates of their power, so the bank's power and every drop that includes it are estimates.

.. list-table:: Power and static IR drop, routed
   :header-rows: 1
   :widths: 22 38 22 18

   * - Level
     - Power
     - IR drop
     - Share
   * - ``sf_bank``
     - 34.4 mW, 32.0 mW of it the SRAMs (estimate)
     - 0.47% (estimate)
     - 1%
   * - ``sf_discovery``
     - 3.0 mW
     - 0.13%
     - 1%
   * - ``sf_slice`` grid
     - 143 mW for the whole slice (estimate)
     - 1.45% VDD, 1.37% VSS (estimate)
     - 2%

The drops of a bank and the top add to 0.47 + 1.45 = 1.92%, against the 3% limit.


DFT
===

Every flop except the two flops of the reset synchronizer is a scan flop, so the design has full scan. Chains hold at most 600 flops and are stitched by location inside each level after global placement. That holds for release 1.0's partitions alone: where the pins are placed with the floorplan (release 1.1's partitions, the second base's and every top), the flow skips the placement that the stitch follows, the flops are still unplaced, and the chains keep the netlist's order, whole registers one after another, which placement then follows (run 26, section Scan chains' order). Clock gates are ICGs whose test enable is high during shift (``scan_en``), so every gated register shifts. In the partitions the test enable is also high in ``test_mode``. In ``test_mode`` the reset synchronizer passes ``rst_n`` straight through, so that the tester controls reset.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 25 20 30

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - ``sf_bank``
     - 2,263
     - 4
     - 565 to 566
   * - ``sf_discovery``
     - 4,340
     - 8
     - 539 to 543
   * - ``sf_slice`` own
     - 729
     - 4
     - 180 to 183

The chain counts leave room for 2,400 flops in a bank, 4,800 in discovery and 2,400 in the top's own logic, so no level needs more chains and the slice keeps its 28 scan ports.


Throughput and latency
======================

One request is accepted per cycle when addresses spread across the banks. Each lookup holds its bank for two slots, its read and its write three cycles later. Requests spread round-robin visit a bank every fourth cycle, so a bank's next read comes one cycle after its last write and no lookup waits. The credits allow the full rate while at most 10 trackers are busy and at most 18 requests are held, as derived above.

Every response to a request that meets no discovery in flight leaves at most 9 cycles after acceptance, because the LLC pipeline counts on it. The pipeline uses 8 of those cycles and the steering wait the ninth, so no stage is spare:

* Ingress and response registers sit at the pins, because the 380 ps port budgets leave no room for logic between pin and register.
* The steer register makes the bank decision and the slot calendar check, and the crossing to a bank takes a full cycle because boundaries are registered on both sides.
* The SRAM read, the syndrome check and the compare each take a cycle at 943 ps. Correction must finish before the tag compare, and the victim choice, forwarding and window check follow the compare.
* Compare also builds and encodes the new rows into the update register at edge 5. The SRAMs take them at edge 6 while the result and notice are registered, and the result then crosses back to the top's merge register in a full cycle.

Requests that are parked or discover have no bound.


RTL freeze
==========

The RTL is frozen at commit 87e368e, and the routed levels described here are built from it. Each level's core is the area of its cells, taps and macros over its routed utilization. A tap cell takes 0.029 um2 (0.108 x 0.27 um). The final DEFs hold 1,746 taps in a bank (run 11), 821 in discovery (run 04) and 4,218 in the top (run 14). The top counts its partitions as macros, 4 x 12,616 + 5,453 = 55,916 um2. Core and die are the same at every level.

The specification's utilization gives each level a goal on its die area. The bank's core comes from 53% utilization, the middle of the specification's 52% to 54% (section Sizes), and its 12,616 um2 lie within the goal of 12,220 to 12,700 um2. Discovery's 5,453 um2 lie within 5,375 to 5,565 um2. The slice's bounding rectangle, 126,829 um2, meets the goal of at most 130,400 um2.

.. list-table:: Final outlines
   :header-rows: 1
   :widths: 16 26 26 12 20

   * - Level
     - Die (um)
     - Cells + taps + macros (um2)
     - Utilization
     - Core (um2)
   * - ``sf_bank``, run 11
     - 112.32 x 112.32
     - 1,985.1 + 50.9 + 4,564.6 = 6,600.6
     - 52.3%
     - 6,600.6 / 0.52320 = 12,616
   * - ``sf_discovery``, run 04
     - 73.98 x 73.71
     - 3,201.2 + 23.9 = 3,225.1
     - 59.1%
     - 3,225.1 / 0.59142 = 5,453
   * - ``sf_slice``, run 14
     - 356.13 x 356.13 less the 233.82 x 233.82 notch
     - 850.9 + 123.0 + 55,916.2 = 56,890.1
     - 78.8%
     - 56,890.1 / 0.78842 = 72,157

After the freeze, an RTL change needs a reason from a report, a review or a failing test, and the reason is given with the change.


Release 1.2, the drop limit
===========================

Change
------

Each outstanding silent drop in a set turns every miss in that set into a discovery broadcast over the mesh, and each drop saves one back-invalidation. The release fixes the ceiling at 7 drops a set. Which of the two costs more depends on the system, so release 1.2 lets software set the ceiling per bank with a new register, DROP_LIMIT at offset 0x20 of each bank (interface document, sections Register port and Drop limit). At its reset value of 7 the slice behaves exactly as releases 1.0 and 1.1.

In the RTL the change is three flops in ``sf_bank_regs`` (written at offset 0x20, reset to 7 by the synchronous reset, read back in bits 2:0) and two lines of ``sf_bank_compare``. The drop condition ``counter != 3'd7`` becomes ``counter < drop_limit``, and the saturation event ``counter == 3'd7`` becomes ``counter >= drop_limit``. The counter is the one that compare already uses, read or forwarded, so a lookup sees one limit and one counter. A limit that drops below a set's counter leaves that counter standing. Misses in the set discover while the counter is nonzero, whatever the limit, and only reinstalls that find a holder count it down. No other unit changes, and the limit never reaches a port.

With DROP_LIMIT = 0 every victim is back-invalidated, and each back-invalidation holds a tracker until its targets answer. The credits already cover this case, because a lookup can start at most one tracker whatever the limit, so the limit changes only how often the tracker credit runs short. The full rate needs at most 10 busy trackers, so back-invalidations must be answered within 6 cycles of their snoop transfer. The bench measures the round-robin throughput with the limit at 0 in every bank and its mesh stop's answer delay, and checks the 9-cycle bound and the return of ``req_ready`` with slow answers.

ECO plan
--------

Releases 1.0 and 1.1 are signed off from one frozen RTL, and release 1.2 is taken as an ECO on each grade's signed-off bank database. ``rtl/``, ``tb/`` and the release flows stay as they are, so ``make`` first rebuilds each grade's released databases. The RTL and bench changes are patches in ``eco/``, which ``make`` applies to copies in the build folder. The ECO itself is a script on the rebuilt routed bank:

* Before it edits anything, the script compares the SHA-256 of the rebuilt final DEF and GDS of every level with those recorded for the release in the run records, and says plainly when one differs. It goes on in either case, because it finds every object by name or by query.
* The nets that the patch reads are found by query on the routed netlist. Each cell's Liberty function is simulated on 16,384 patterns with the register outputs, SRAM outputs and ports as free inputs, each drawn with its own bias in every block of 64 patterns so that rare conditions (a full set, a single holder) occur. A net is taken when its patterns equal those of the wanted function. These are the three counter bits as compare uses them (read or forwarded, either polarity), the counter-not-7 term of the drop condition and the counter-is-7 term of the saturation event (both polarities, every copy), the register fabric's access term and the reset. The port nets and the old ``rg_rdata`` inputs are found by name. A query that finds no net stops the ECO.
* The patch is 3 scan flops and 20 gates (21 where the netlist has no inverted reset to reuse): the write decode of offset 0x20, the write multiplexer with the reset value, the read path into ``rg_rdata[2:0]`` (two NANDs a bit), and a 3-bit compare (an AND and two majority gates) whose output, and its inversion where needed, take over every load of the counter-not-7 and counter-is-7 terms. The old terms' gates stay in place with no load. The register port's inputs reach the new flops and ``rg_rdata`` with their minimum input delay of 0, so hold needs delay buffers on those short paths, up to 16 of them (13 at 943 ps and 12 at 833 ps on the released databases). So at most 40 cells are added. No start cell is removed, moved or resized.
* The read path keeps the register fabric's timing. Where an old ``rg_rdata`` input is driven by an inverter, as synthesis leaves it, the new bit is a NAND of that inverter's input and of the NAND of read select and limit, which costs one gate in place of the inverter. Otherwise it is an AND-OR behind the old input.
* Before routing, the ECO'd netlist is simulated against the patched RTL's synthesis on the same patterns, register by register, and a difference stops the ECO. After routing, the ECO'd netlist is proved equal to the patched RTL, and sign-off's equivalence checks prove it again against the re-synthesized patched RTL and the patched RTL.
* New cells are placed at the centre of the pins they connect to and legalised into free sites with every start cell locked. Fill is taken out before and put back after, and counts as no cell.
* The three new flops join the scan chain ahead of the nearest register-map flop, which makes that chain 569 flops long. They hang on that flop's clock leaf net, which must be driven from the root through clock buffers alone, so that no clock gate stands above the limit flops and their reset always loads. No clock cell is added or moved, and the leaf's load grows by three flop pins.
* The bank is routed in the context of the frozen top. The top was routed against the released bank's abstract, whose obstructions follow the bank's own shapes, so the top's wires run inside the bank's outline along its edges, down to the pins. The top's shapes inside every bank instance stand as obstructions while the touched nets are routed, except beside the bank's signal pins and on its supply pins, where they meet the bank's own nets.
* Global routing runs incrementally. A net that only gains pins keeps its wire and gets the new branches; a net that loses a pin, and every new net, is routed anew. Every port net and clock net is held out of the router's view (its wire detached, standing as obstructions, and attached again afterwards), so that the bank's pins and the wires that the top's vias meet stay as released; so is any net that the release left beside the top's wires along the edges. Other nets may be moved aside by the router, and ``nets_rerouted`` counts them with the touched ones. The stage fails if the router leaves any mark.
* A new input that the query takes from a net beside the pins (a port's hold or input buffer output) moves past those buffers to the first net whose driver lies more than 3 um inside the die, since the top's wires fill the tracks beside the pins.
* Hold is checked at FF on every endpoint whose fan-in changed (the new flops, the ``rg_rdata`` bits, the next flop of the scan chain and the compare's loads) in both modes, and a miss is mended by delay buffers on the new nets alone.

The counter-not-7 term sits on compare paths into ``upd_notice_tag``, ``upd_targets`` and ``upd_counter``. With propagated clocks and 5% OCV at SS the worst path through it has 294 ps of slack at 943 ps and 199 ps at 833 ps, and the OR3 that forms the term takes 92 ps at 833 ps. The 3-bit compare that replaces it is an AND and two majority gates on the same counter bits, so those paths keep well over 100 ps. The ``rg_rdata`` inputs are tighter, at 28.9 ps (943 ps) and 25.5 ps (833 ps) for bits 2:0, from ``rg_addr`` through the read multiplexer. The NAND in place of the last inverter adds a few picoseconds there, and the new read select is shorter than the multiplexer. The limit flops change only on register writes.

If a rebuilt start database differs from the release, the ECO still applies and the ECO's sign-off judges every level of the rebuild in full, so the difference is recorded in its run record.

Discovery and the top keep their signed-off layouts byte for byte. The bank's pins and outline do not change, and its LEF abstract keeps every pin shape; its obstructions change where the ECO's cells and wires lie, and its Liberty views and netlist change. The slice's sign-off reads the ECO'd bank of its grade.

Each ECO'd bank is proved equal to the re-synthesized patched RTL and to the patched RTL. The patched bench runs on the patched RTL and on each ECO'd netlist, and mutants and coverage run on the patched RTL. Every target of each grade is held at every level and flat as in its release, and any figure that moves beyond its release's record is named with its cause.


Release 2.0, the second base
============================

Scope
-----

The next base-layer spin folds release 1.2's change into the base and prepares every level for changes after tape-out, which are then taken in metal alone on spare cells. Release 2.0 is that spin for both grades: every level is synthesized and laid out afresh from release 1.2's function, with spare cells, and with the layout fixes that releases 1.1 and 1.2 left open.

* Function: release 1.2's, exactly. The sources are ``rtl/`` with the drop-limit RTL patch, ``tb/`` with its bench patch and the protocol models with theirs, applied to copies in the build folder as for release 1.2. ``rtl/``, ``tb/`` and the patches stay as they are. The unread logic that the mutant notes list (tracker number bit 0 on park notices, stored operation bits 1-2, the bank's ``served``) stays for a later RTL revision.
* Outlines, pins (positions, layers and order), port budgets, the partitions' clock-tap assumptions and the 600-flop chain limit are the releases'. Both grades place the partitions' pins from the release pin file with the floorplan and use the release outlines (bank 112.32 um square, discovery 73.98 x 73.71 um), so an integrator swaps views and nothing else. Each grade keeps its constraints.
* Releases 1.0, 1.1 and 1.2 stay buildable from the same checkout with their commands unchanged. The second base is built with ``make ... BASE=2`` into a build folder of its own (``build/base2``, ``build/1200/base2``). Its flow settings are files of their own (``flow/LEVEL/base2.mk``, read in place of the level's ``config.mk``, which they include, and ``flow/common/base2.mk``), and its new steps are hooks that only those files name. Shared scripts change only where guarded: the top's clock-balance and repair hooks gain steps that run only where the second base sets their variables, and the tree's latency measure, the stage and chain reports and the own checks leave out instances named ``spare_``, which no release holds. The releases' flows therefore give the same layouts. Run 24 rebuilt every release layout from a clean checkout to the recorded hashes, so the flows are deterministic, and a rebuild from a clean checkout of the second base's final commit is compared with the same hashes.

Spare cells
-----------

*Mix.* Release 1.2's change is a sample of what this block needs after tape-out: at 943 ps it added 3 flops, 20 gates (7 NAND2, 4 inverters, 3 AO221, 2 majority gates, 2 AND2, an AND3 and an OR5) and 10 delay buffers on hold paths. In a metal-only ECO the cell types are fixed, so the wider gates are built from the spare types: an AO221 is an AO22 and a two-input gate, a majority gate an AO22 and an XOR2, the AND3 two gates and the OR5 four. The change then takes about 27 cells, 5 AO22, 2 XOR2, 18 NAND2 or NOR2 and up to 4 inverters, with 10 to 13 delay buffers. A change to control logic that exists once or a few times in a partition (the register map, discovery's match and snoop control, the top's steering and merge) is of the same kind on a smaller scale: a state bit or two, a compare, some two-input logic, a mux, and hold buffers where a new path is short. Each cluster therefore holds

* one scan flop (``SDFHx1``, the block's own register cell), one inverter, three NAND2, three NOR2, two AO22 (an AND-OR, and with an inverter a mux), one XOR2 for a compare, and three buffers (``BUFx2``, the cell that hold repair uses) that serve as delay cells,
* and one tie-low cell of its own, which ties every input of the cluster, the flop's data, scan input, scan enable and clock among them.

That is 14 spare cells and a tie cell, 5.8 um of row and 1.6 um2. Four clusters hold 4 flops, 8 AO22, 4 XOR2, 24 two-input gates, 4 inverters and 12 buffers, which covers release 1.2's change at 943 ps; the 13 buffers of the ECO plan's upper estimate take a fifth. The spare check reports how far every register's fourth-nearest cluster lies. All cells are RVT, the threshold voltage of the block's registers and hold buffers; none is SLVT.

A change replicated in every one of discovery's 24 trackers or 32 hold entries needs 24 or more flops and is a base-layer change, not a spare-cell ECO.

*Placement.* The clusters are inserted by a stage of the flow right after global placement, before legalization, repair, the clock tree and routing, so that the legalizer places them with the rest and every later step sees them. Every register of the level (bank, discovery, or the top's own) must lie within 30 um (Manhattan, cell centre to cluster centre) of a cluster. The stage picks cluster centres greedily from a 3 um grid over the rows, outside macros and every placement blockage, each time where a centre reaches the most registers that no cluster reaches yet, with a planning radius of 18 um. At 24 um every register met the bar, but a change of release 1.2's size, which takes four clusters, reached 83 to 96 um in the bank (run 25); at 18 um the clusters stand about twice as dense and four lie within about 53 um. The 12 um left of the bar covers legalization and the cluster's own spread of about 3 um around its centre. In the bank the grid leaves out the SRAMs and the soft strips kept for hold buffers beside their pin edges, so clusters stand in the logic band below the SRAMs and in the channel inside each SRAM pair. In the slice they stand in the top's own rows of the L, beside its registers.

*Connection.* Inputs are tied low through the cluster's tie cell; outputs are open. Gates, buffers and tie cells are dont_touch. The flops are left free of dont_touch, since the tree builder stops on a dont_touch flop. Their clock pins are tied, so they are not clock sinks and leave skew and insertion as they are. They are on no scan chain, because the chains are stitched before the spares exist, and an ECO that uses one can stitch it into the nearest chain in metal. Every spare is named ``spare_cNN_KIND_I`` (the tie cell ``spare_cNN_tie``, its net ``spare_cNN_tie_lo``), so that an ECO script finds them by the prefix ``spare_``. The chain traces, the scan-shift check, flat timing's sinks and the tree's own latency measure leave out instances of that prefix. The hold-buffer share counts only the buffers that hold repair names.

*Check and measurement.* The spare check reads each level's routed layout. It fails when a register lies more than 30 um from its nearest cluster's centre (the mean of its cells' centres), when a cell lies more than 6 um from its cluster's centre, when a cluster does not hold exactly the inserted mix, when a spare input is off its cluster's tie net or a spare output is connected. It reports the clusters, the spare cells by type, their share of the level's standard-cell area and count, the largest distance from a register to its nearest cluster and to its fourth-nearest, and writes the spare list (instance, cell, location), which the hand-off views carry. The utilization with the spares comes from the shares check. A picture of each level's spares is drawn from the routed DEF.

Layout fixes
------------

*Discovery, both grades.* The 833 ps release put two of the clock root's BUFx12f pad buffers side by side in the top row under the clock pin, and the M5 VDD strap under that pin stops 0.16 um short of the top row's rail, to keep clear of the pin shapes, so that rail is fed from straps 5 um and 16 um away (0.67% drop at VDD against 0.12% at 943 ps). The second base keeps the top row under the pin edge free of cells: placement blockages fill that row between its end caps and tap cells, which are fixed by then. The clock root's pad buffers and the port buffers stand one row further in, on rails that the straps reach. The pins stand on the die edge above the row, so the keep-out does not touch their access.

*Top, 833 ps.* The release repaired hold with 25 ps in hand everywhere, because extraction read the paths from the slice's input pins up to 11 ps worse at FF than the global-route estimate that repair judged by (14.3 ps on scan_in near the margin; integration notes, section Hold estimate against extraction), and hold buffers took 8.9% of the top's cell area. The second base sets the margin by class. Every path keeps the 943 ps grade's 15 ps. The classes that lose most at extraction keep the release's effective margins: the data, snoop and scan-enable inputs 15 + 12 ps, ``scan_in`` 15 + 20 ps (25 + 10 in the release) and the outputs 15 + 40 ps (25 + 30). The stitched scan inputs of the top's own flops, which often join flops behind different clock gates and lose up to 7.6 ps near the margin, are held to 22 ps by a delay buffer ahead of each scan input that repair leaves under it. The hold-buffer share is reported before and after, and flat hold at FF must stay at or above release 1.1's +14.8 ps. Discovery's own hold margin at 833 ps goes from 15 to 17 ps, since its routed hold at FF sets the slice's flat figure there.

*Bank, both grades.* The drop limit's register read path is synthesized with the rest, no longer patched in. Its margins are reported against releases 1.0 and 1.1 (setup +29.7 and +18.4 ps, hold at FF +14.1 and +10.0 ps) and 1.2 (setup +12.3 and +10.1 ps).

*Scan.* The chains are stitched afresh with the new flops, in the netlist's order as in release 1.1, since the pins come from the release pin file with the floorplan (section Scan above). Each chain's length and polarity (straight or inverted) per level and grade is recorded in the integration notes for the test team.

Configurations and runs
-----------------------

The second base's sign-off configurations ``signoff/NAME_base2.toml`` include the locked limits of their name, which equal the grade's limits, and read the second base's build folder; the slice's ``levels`` check reads the second base's partition runs of its grade. ``make signoff BASE=2 [GRADE=1200]`` builds every level from its sources, runs the sign-off command at every level and the project's own checks (flat timing in all four mode and corner runs, scan shift through every chain, shares, four-state), and ``make handoff BASE=2 [GRADE=1200]`` writes the views, the spare lists among them. CI runs the second base's checks that need no layout, lock and design; the bench on the same sources runs under release 1.2's configurations.


Release 2.1, the first error in metal
=====================================

Change
------

LAST_ERROR of releases 1.0 to 2.0 holds the last tag error. A burst of errors, a failing row read by lookup after lookup or an injected fault and the lookups that follow it, then overwrites the record that software needs, the first one. Release 2.1 makes the register keep the first tag error since it was last cleared, adds VALID (bit 31) and OVERFLOW (bit 30), and makes any write to it a clear (interface document, sections Register port and Error log). ID at the top reads 0x5F5F_0002, whose bits 7:0 are the layout revision. Discovery does not change.

In ``sf_bank_regs`` the change is two flops and a few gates. ``event`` is the log condition that the bank already has, ``upd_valid && upd_log_error``, which compare clears for a lookup that takes a forwarded row, exactly as for the counters. ``clear`` is a write at offset 0x18 on the register fabric's one-cycle access strobe, the one that raises ``rg_ack``. Under the synchronous reset every new bit is 0, and otherwise

* the fields load on ``event && (!last_valid || clear)``, clear to 0 on ``clear`` otherwise, and hold,
* ``last_valid`` takes ``event || (last_valid && !clear)``, and ``last_overflow`` takes ``!clear && (last_overflow || (event && last_valid))``,
* read data gains the two bits at offset 0x18, where it read 0. Bits 11 and 29:13 read 0.

An error and a clear at one edge therefore capture the error. That is the cheaper rule in metal too, because the load term then needs no inverted clear. The way and bit 12 keep the log's existing choice (the lowest uncorrectable way, else the lowest corrected way), so two ways in error in one lookup are one event and set no OVERFLOW. In the top's register port only the constant changes, bits 1:0 of ID.

The RTL, bench and reference-model changes are patches in ``eco/eco2/``, applied after release 1.2's to copies under the build folder. ``rtl/``, ``tb/`` and ``eco/eco1/`` stay as they are.

ECO plan
--------

*Start.* Each grade's second base is rebuilt from the committed files with ``make ... BASE=2`` and its final DEF and GDS are compared with ``runs/base2_hashes.csv``, the hashes of the layouts that release 2.0 signed off. Metal must fit the base layers as released, so the ECO stage says plainly which file differs and stops. Every object is found by name or by query.

*Mapping.* The patched RTL is synthesized as the second base was (``eco2`` synthesis of the bank and the top), which gives the logic that the change needs and the reference for checking. A script (``scripts/eco2_spares.py``) then maps the change onto spares from named inputs: the routed netlist, the routed DEF for the places of named cells, the level's spare list and the patched netlist. Each cell's Liberty function is simulated on 16,384 patterns with ports, register outputs and macro outputs as free inputs, and nets are taken by their patterns, as in release 1.2.

* Bank. The fields' flops are fed by a cone of gates that serves them alone: every load of a cone gate is a field's data pin or another cone gate. The log event enters that cone through exactly one net, the OR of the inverted ``upd_valid`` and ``upd_log_error`` flops, which the script finds by its pattern, and whose loads all lie in the cone. That net is cut from its driver and driven by a spare NAND2 with the inverted load condition, so every field's gates take the new load rule, whatever their form, and the counters, which read the update flops directly, keep counting. The clear to 0 needs the fields' hold term to fall on a clear without an event. The cone's input pins whose net is low whenever the reset is asserted (an enable) or high whenever it is (a reset term) are candidates for that, and the script moves only those pins whose move the simulation shows to be needed (the hold AND and, for ``last_uncorrectable``, one term of its OAI22), each onto its net merged with ``clear && !event`` by one spare gate. At 833 ps that term is ``!(upd_valid && rst_n)``, not the reset alone. The clear is a NOR2 of the existing inverted access and offset-6 nets and a NAND2 with ``rg_write``. ``rg_rdata[31:30]`` get an AO22 each, ``old | (select & bit)``, between the read multiplexer and the flop, since offset 0x18 read 0 there.
* Top. Bit 0 of ``reg_rdata`` must fall and bit 1 rise exactly where ID is read. The script takes that select as the difference of the two netlists' next-state functions, finds the existing net that carries its inversion, and puts an AO22 as AND2 behind bit 0 and an AO22 as OR2 behind bit 1, with a spare inverter for the select.
* Spares are assigned after the logic is fixed, gate by gate in order of timing need (the read path and the clear first, then the reset merge, then the rest), each to the nearest free spare of its type from the cells on its pins. An inverter may use a NAND2 or NOR2 with its inputs joined where that stands nearer. Unused inputs of a used spare stay on the tie net, and where an AO22 serves as a two-input gate its inputs are paired.
* The edited netlist is simulated against the patched netlist on the same patterns, every register's next state, output port and macro input, on free patterns and again with the change's rare conditions held: a clearing write on the bank's register port, and at the top the register port's unit held at the top and then its word held at ID. The spare flops take the states of the patched netlist's ``last_valid`` and ``last_overflow`` for this, in the same phase. A difference stops the ECO, and it stops on the unpatched netlist as reference. Sign-off's equivalence checks then prove the routed netlist against the patched RTL and its synthesis.

*Count.* In either grade the bank's change takes 22 spares (2 flops, 4 AO22, 9 NAND2, 5 NOR2 and 2 inverters, two of the NAND2 and NOR2 serving as inverters), from the four clusters nearest the register map, which stand 9 to 33 um from the fields' centre at 943 ps and 8 to 26 um at 833 ps, and hold 4 flops, 8 AO22, 12 NAND2, 12 NOR2 and 4 inverters between them. That leaves 2 flops, 4 AO22, 3 NAND2, 7 NOR2, 2 inverters and all 12 buffers of those clusters for hold and for mending. Where a type runs out in the nearer clusters, the gate takes the nearest spare of its type in any cluster, and the run reports the clusters used. The top takes 3 spares (2 AO22 and an inverter, or a NOR2 as one) from the one cluster beside the register port in either grade (12 and 13 um away), which holds 2 AO22. The count is from the mapping of the second base's netlists, and the script reports it in each run. The spares used at each level and grade, the function that each serves, the nets on its pins, the base pins that are cut from their net or joined to another and the mapping's reasoning lines stand in the Release 2.1 spare mapping document, which ``scripts/eco2_mapping_doc.py`` writes from the mapping's outputs.

*Clock.* The two flops take their clock from the leaf that clocks the fields, found by query as the clock net of ``last_set[0]`` (on the second base ``clknet_leaf_7_clk`` at 943 ps and ``clknet_leaf_6_clk`` at 833 ps), which must be driven by a clock buffer. No clock cell changes, and the leaf gains two flop pins and a branch of wire up to the flops' clusters, which moves its other sinks' arrival by a few tenths of a picosecond and puts the new flops a few picoseconds after them. The run record gives the leaf's latency and the flat skew before and after, with both new sinks in it.

*Scan.* The two flops join the chain that holds the fields, in metal, at a link where one field's QN drives the next flop's scan input with no cell between (on the second base ``last_set[7]`` to ``last_uncorrectable``), and take that link's scan enable net. The bank's chains hold 567, 567, 567 and 565 flops and invert, so the chain grows to 569 of the 600 allowed and keeps its polarity, since the two flops invert twice. The chain traces and the scan-shift check count a spare flop once it is clocked, and leave out only spares whose clock is on their tie net. The run record gives each chain's new length and polarity, and the test patterns of that chain change with it.

*Timing.* Setup at SS on the second base: ``rg_rdata[31:30]`` have +44.8 and +46.9 ps at 943 ps and +37.1 and +36.1 ps at 833 ps, from ``rg_addr``. The AO22 behind the multiplexer, in a cluster 9 to 10 um away, and its wires take an estimated 20 to 25 ps of that. The fields' reset paths have +32 to +40 ps, and the hold term's gains one spare gate. The clear reaches the fields through four to five spare gates from ``rg_addr``, which arrives with 60% of the period used. Hold at FF on the fields is +17.7 to +41.8 ps. The new short paths are the scan links into and out of the two flops (no gate, one leaf), the flops through an inverter and the AO22 into ``rg_rdata``, and the register port's inputs, at a minimum input delay of 0, through the clear into the flops and the fields, for which release 1.2 needed 12 to 13 delay buffers. These are timed on the routed ECO at FF in both modes and grades, and a miss is mended with the spare buffers of the clusters near it as delay cells, on the new nets alone. Setup is met with nearer clusters. Nothing is sized and no cell is added.

*Routing.* Only the touched nets are routed: every net whose pins change (the nets that pins leave and the nets that they join), which is 38 to 40 nets in the bank and 7 at the top. In a scratch session read from the DEF, every other net is made special with its wiring as special wires, so that the router sees it as fixed metal, the touched nets are routed globally and in detail on the lowest layers that route them, and their wiring is spliced into a copy of the start DEF, in which every other line stays as it was. A touched net that only gains pins (the clock leaf, the scan enable, the reset, ``rg_write``) keeps its wiring and gets a branch, so that the leaf's other sinks keep their arrival. In the bank, the top's shapes inside the bank's outline stand as obstructions while the touched nets are routed, as in release 1.2, because the top's wires run inside the bank's edge band down to its pins. The stage fails on any open, short or router violation, and DRC and LVS of the bank and of the merged slice judge the result. ``frozen``'s ``nets_rerouted`` must not exceed the touched nets, and an own comparison of the two DEFs lists every net whose wiring or pins differ and fails on any that is not touched. Release 1.2's router moved about 200 untouched nets, which this method excludes.

*Masks.* A metal ECO is priced by the masks that it changes. M1 holds the cells' pins and rails, and signal wiring starts on M2, so the spares' tie connections are V1 and M2 shapes, and cutting an input from its tie net changes V1 and M2. M2 runs horizontally and M3 vertically, so a connection between rows also needs V2 and M3. The expected set is V1, M2, V2 and M3, four masks. The touched nets are routed on M2 and M3; M4 and V3 are allowed only where the router cannot close a net on those, and such a net is named in the run record, since it adds two masks. The layers above the highest used, the supply layers M5 and M6 of the bank and M5 to M9 of the slice among them, are kept by ``frozen``. The masks that change are read from a layer-by-layer comparison of the 2.0 and 2.1 GDS of each level and grade and recorded in the run record, the README and the hand-off.

*Checks.* ``frozen`` keeps the base layers, placement, clock tree, pins, pin order, outline and ports against the rebuilt 2.0 database, which the start check has shown equal to the released one, and the layers above the change, with the used spare flops excepted as new clock sinks. The kept layers are set from the layers that the change may use, and the configuration is committed before the judged run. Its goals are no cell added, removed, moved or resized, and no more nets rerouted than the touched nets. The spare check knows the used spares from the mapping's list (instance, cell, function and pins) and fails on any other spare that is not as inserted. Equivalence (``equiv`` against the re-synthesized patched RTL, and ``rtl``), the 2.1 bench on the patched RTL and on each ECO'd netlist, mutants and coverage, and every target of release 2.0 are held at the bank and the slice. Discovery keeps its 2.0 layout, views, configuration and runs, which the 2.1 slice's ``levels`` check reads.


Release 3.0, the third base
===========================

Change
------

In releases 1.0 to 2.1 a tracker closed once its window had run, even while a park that its match had produced was still on its way to the discovery partition. The park then opened a tracker of its own and replayed at once, and a younger request of the line accepted after the close was answered ahead of it. That breaks the filter's order when both requests come from one cluster. A cluster that evicts a line 3 or 4 cycles after a reinstall's response and reads it again a few cycles later is filled by the read, and the evict's late replay then removes it from the entry while it holds the line. A later read_unique does not name it, and its copy goes stale. The same window missed a request accepted 4 cycles after the response that waited a cycle for its bank slot.

Release 3.0 mends both with the tracker rule of section Discovery: a tracker does not close while a park that its match produced can still arrive, and its window after a reinstall or replay is 7 cycles. The rule is carried by every one of the 24 trackers (a 3-bit count each, fed by the match's hit vector), so it is a base-layer change (section Release 2.0, spare cells), and release 3.0 is the third base: every level of both grades is synthesized and laid out afresh.

* Function: release 2.1's, with the first-error log in every bank, and the mend. ``ID`` reads 0x5F5F_0003, layout revision 3. The sources are ``rtl/`` with release 1.2's, 2.1's and the third base's patches (``eco/base3/``: RTL, bench and protocol models), applied to copies in the build folder. ``rtl/``, ``tb/`` and the earlier patches stay as they are.
* Release 2.1's metal ECO is not needed, since the third base carries its change in its base layers. Its mapping and metal-routing scripts stay in the tree, outside the build and CI.
* Layout: the second base's settings at every level (``flow/LEVEL/base2.mk``), the spares with the same mix and placement among them. The top's ``flow/sf_slice/base3.mk`` adds one step after detailed routing, which routes a route that ends with violations again from its own result. Outlines, pins, port budgets, the partitions' clock-tap assumptions, the 600-flop chain limit and every limit of both grades are the releases'.
* Bench: the cases park_evict and park_slot (run by bench run discovery after its own cases, or alone as park_order) at the pins, and every case of releases 1.2 and 2.1. ``signoff/LEVEL[_1200]_base3.toml`` judge ``build[/1200]/base3`` and include the locked limits of their name. ``make signoff BASE=3 [GRADE=1200]`` builds every level and runs the sign-off command and the own checks.

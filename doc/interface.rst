==========================
Kinloss-SF slice interface
==========================

The slice has four data ports and a register port, all on the one clock ``clk``. Every transfer happens at a rising edge of ``clk``. The effect of each op on the filter's entries is given in the plan, section Function. Below are what is seen at the ports and registers, and the outcome wherever two requests meet on one line, set, bank slot or tracker.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - the slice takes the request at this edge
   * - ``req_data``
     - in
     - 64
     - request word
   * - ``rsp_valid``
     - out
     - 1
     - a response, one cycle, no backpressure
   * - ``rsp_data``
     - out
     - 48
     - response word
   * - ``snoop_valid``
     - out
     - 1
     - a snoop message is offered to the mesh stop
   * - ``snoop_ready``
     - in
     - 1
     - the mesh stop takes it at this edge
   * - ``snoop_data``
     - out
     - 64
     - snoop message word
   * - ``snoop_rsp_valid``
     - in
     - 1
     - a snoop answer, one cycle, no backpressure
   * - ``snoop_rsp_data``
     - in
     - 32
     - answer word
   * - ``reg_req``
     - in
     - 1
     - register access requested, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 28
     - scan chain inputs
   * - ``scan_out``
     - out
     - 28
     - scan chain outputs


Requests and responses
======================

A request transfers at an edge where ``req_valid`` and ``req_ready`` are both high. That edge is the request's acceptance. Once ``req_valid`` is high, the LLC holds it and ``req_data`` steady until the transfer.

.. list-table:: ``req_data``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - line
     - line address (physical address bits 45:6). Bits 4:0 select the slice upstream and are ignored.
   * - 43:40
     - cluster
     - requesting cluster, 0 to 15
   * - 46:44
     - op
     - 0 read_shared, 1 read_unique, 2 evict, 3 query, 4 to 7 reserved
   * - 58:47
     - id
     - returned in the response, need not be unique
   * - 63:59
     - reserved
     - ignored

The ops mean the following:

* read_shared: the cluster wants a shared copy.
* read_unique: the cluster wants the only copy. The LLC invalidates every holder listed in the response.
* evict: the cluster has dropped its copy (clean, or after writing it back).
* query: report the line's state without changing it.

``rsp_valid`` is high for one cycle for each response, with ``rsp_data`` valid in that cycle. There is at most one response a cycle.

.. list-table:: ``rsp_data``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - id
     - the request's id
   * - 15:12
     - cluster
     - the requester
   * - 18:16
     - op
     - the request's op, reserved codes included
   * - 34:19
     - holders
     - Clusters other than the requester that may hold the line. This is the entry's presence before the request, plus unanswered back-invalidation targets, plus discovered holders, less the requester. It is 0 for evict.
   * - 35
     - hit
     - An entry for the line was present. After a discovery, a cluster answered that it held the line.
   * - 36
     - owned
     - The line is owned by one of the holders, so the owner is never the requester itself. Unanswered back-invalidation targets are listed as holders but never set it. After a discovery, a cluster other than the requester answered owned. It is 0 for evict.
   * - 37
     - discovered
     - The response comes from a reinstall or a replay. The request met a discovery (its own, or one it was parked behind) and has no latency bound.
   * - 38
     - error
     - The lookup that produced this response met an uncorrectable tag error, or the op is reserved. A reserved op is otherwise answered as a query.
   * - 47:39
     - reserved
     - zero

Latency and order
-----------------

If a request is accepted at edge t and meets no discovery in flight, its response register loads at edge t + 8, or at t + 9 when the steering held it for its bank slot. So ``rsp_valid`` rises at most 9 cycles after acceptance. Such responses have ``discovered`` = 0 and leave in the order of acceptance. A request that meets a discovery has ``discovered`` = 1 and no latency bound. A discovery counts as in flight until its tracker closes (section A request just after a reinstall).

For each line, the filter behaves as if the lookups took effect one at a time, in the order in which their responses leave. A request that is parked or discovers takes effect when its replay or reinstall is answered. The testbench can therefore check every response against a model that applies the requests in response order, with the holders that the clusters report in their answers.

``req_ready`` is low during reset and the sweep after it, while a credit is short, and for cycles in which the steering makes room for a request that waits for its bank slot, or for a reinstall or replay that has waited 16 cycles. With requests spread round-robin over the four banks (``req_data`` bits 6:5 counting 0, 1, 2, 3), at most 10 trackers busy and at most 18 requests held, ``req_ready`` stays high and one request is accepted every cycle. The credit rules are given in the plan, section Credits.


Snoop messages and answers
==========================

A snoop message transfers at an edge where ``snoop_valid`` and ``snoop_ready`` are both high. Once ``snoop_valid`` is high, the slice holds it and ``snoop_data`` steady until the transfer. Messages leave in the order in which their notices reached the discovery partition.

The mesh stop must deliver the messages to each cluster, and each cluster must answer them, in the order in which the slice sent them. The stash counter relies on it. If a discovery of a line were answered "held" ahead of an earlier back-invalidation of the same line, the reinstall would count the counter down for a copy that is about to go, and a line dropped silently elsewhere in the set would lose its cover.

.. list-table:: ``snoop_data``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - line
     - bits 39:5 from the tracker's line, bits 4:0 from register SLICE_ID
   * - 55:40
     - targets
     - clusters addressed, all 16 for a discovery
   * - 56
     - kind
     - 0 discovery broadcast (does the cluster hold the line), 1 back-invalidation (drop it)
   * - 61:57
     - tracker
     - tracker number, 0 to ``TRACKER_ENTRIES`` - 1 (0 to 23), echoed in the answers
   * - 63:62
     - reserved
     - zero

Each target answers every message exactly once, some time after the message's transfer. ``snoop_rsp_valid`` is high for one cycle for each answer, at most one answer a cycle, and the slice takes every answer.

.. list-table:: ``snoop_rsp_data``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - tracker
     - echo of the message's tracker
   * - 6:5
     - bank
     - echo of line bits 6:5
   * - 14:7
     - set
     - echo of line bits 14:7
   * - 18:15
     - cluster
     - the cluster that answers
   * - 19
     - held
     - For a discovery, the cluster holds the line. Ignored for a back-invalidation, whose target has dropped its copy.
   * - 20
     - owned
     - for a discovery, the cluster holds the line owned
   * - 31:21
     - reserved
     - ignored

A discovery is complete when all 16 clusters have answered, and its reinstall follows. A back-invalidation frees its tracker when every target has answered.


Register port
=============

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``. ``reg_ack`` is high for one cycle, at most 8 cycles after ``reg_req`` rises, and ``reg_rdata`` is valid in that cycle for a read. After ``reg_ack`` the master drops ``reg_req`` for at least one cycle. Every access is acknowledged.

``reg_addr[11:8]`` selects the unit and ``reg_addr[7:0]`` the register in it. Unit 0 is the top, units 1 to 4 are banks 0 to 3, and unit 5 is discovery. Other units, and unused offsets within a unit, read 0 and ignore writes. Writes to read-only registers are ignored. Every counter resets to 0 and saturates at 0xFFFF_FFFF.

.. list-table:: Top (unit 0)
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x5F5F_0003 from release 3.0 (0x5F5F_0002 in release 2.1, 0x5F5F_0001 in releases 1.0 to 2.0). Bits 7:0 are the layout revision, which every metal or base-layer change from release 2.1 on raises.
   * - 0x04
     - SLICE_ID
     - RW
     - bits 4:0, reset 0, giving line bits 4:0 of every snoop message
   * - 0x08
     - STATUS
     - RO
     - Bit 0 init_done (every bank has finished its sweep). Bits 13:8 are the lookups in flight as counted for the credits (plan, section Credits).
   * - 0x0C
     - REQUESTS
     - RO
     - accepted requests
   * - 0x10
     - RESPONSES
     - RO
     - responses sent

.. list-table:: Bank (units 1 to 4)
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - CORRECTED
     - RO
     - corrected single-bit tag errors, one per way and lookup
   * - 0x04
     - UNCORRECTABLE
     - RO
     - uncorrectable tag errors, one per way and lookup
   * - 0x08
     - PARITY
     - RO
     - presence parity errors, one per way and lookup
   * - 0x0C
     - META_ERRORS
     - RO
     - corrected and uncorrectable stash-word errors
   * - 0x10
     - SATURATIONS
     - RO
     - victims held by one cluster that were back-invalidated because the set's stash counter had reached DROP_LIMIT (release 1.2; before it, because the counter was 7)
   * - 0x14
     - INJECT
     - RW
     - bit 0 flips tag bit 0, bit 1 flips tag bits 0 and 1, bit 2 flips presence bit 0, bit 3 flips meta bit 15, bit 4 flips meta bits 15 and 16, bits 10:8 give the way (see Errors). Other bits read 0. Bits set together flip the union of their bits (0x03 flips tag bits 0 and 1).
   * - 0x18
     - LAST_ERROR
     - RO, write clears
     - release 2.1: the first tag error since the register was last cleared (section Error log). Bits 7:0 set, bits 10:8 way, bit 12 uncorrectable, bit 30 OVERFLOW, bit 31 VALID, other bits 0, reset 0. Releases 1.0 to 2.0 hold the last tag error in bits 12:0, read 0 in bits 31:30 and ignore writes.
   * - 0x1C
     - LOST_SETS
     - RO
     - lookups that read a set's lost bit clear and set it, after an uncorrectable tag or stash-word error
   * - 0x20
     - DROP_LIMIT
     - RW
     - release 1.2: bits 2:0, reset 7, the stash count below which a victim held by one cluster may be dropped silently (section Drop limit). Bits 31:3 read 0 and ignore writes.

The error counters and LOST_SETS count only rows read from the SRAM. A lookup that takes a forwarded row counts nothing.

.. list-table:: Discovery (unit 5)
   :header-rows: 1
   :widths: 10 22 10 58

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - DISCOVERIES
     - RO
     - discovery broadcasts started
   * - 0x04
     - BACK_INVALIDATIONS
     - RO
     - back-invalidations started
   * - 0x08
     - DROPPED_ANSWERS
     - RO
     - answers dropped by the echo check
   * - 0x0C
     - BUSY
     - RO
     - bits 4:0 busy trackers, bits 13:8 held requests (a request leaves the hold list when the top takes its replay)
   * - 0x10
     - CANCELLED_REINSTALLS
     - RO
     - reinstalls that found their line present
   * - 0x14
     - REPLAYS
     - RO
     - held requests replayed

Register accesses and requests are not ordered against each other. A read returns the value its register held at some edge between the rise of ``reg_req`` and ``reg_ack``, and a write takes effect at some edge in that interval. A write to a bank register takes effect at the second edge after the first edge at which ``reg_req`` is high.

Error log
---------

Release 2.1 makes LAST_ERROR keep the first tag error since it was last cleared. A burst of errors, such as a failing row read by lookup after lookup or an injected fault and the lookups that follow, would otherwise overwrite the record that software needs, which is the first one. OVERFLOW tells software that more errors came.

* A tag error is a lookup whose row comes from the SRAM with a corrected or uncorrectable tag error in any way, which is exactly what CORRECTED and UNCORRECTABLE count. A lookup that takes a forwarded row counts nothing and logs nothing.
* While VALID is 0, a tag error is captured: set, way and bit 12 as before, and VALID set. With errors in two or more ways of one lookup, the way is the lowest uncorrectable way if there is one, else the lowest corrected way, and bit 12 tells whether the lookup had an uncorrectable error. One lookup is one error, so it never sets OVERFLOW by itself.
* While VALID is 1, a tag error sets OVERFLOW and leaves bits 12:0 and VALID as they are. It is still counted in CORRECTED or UNCORRECTABLE. An error injected with INJECT while VALID is 1 therefore only sets OVERFLOW once a lookup reads it.
* A write to LAST_ERROR clears every bit, whatever the write data, and the next tag error is captured. The write takes effect at one edge, as any register write does. A tag error is logged at the edge where its lookup leaves the bank's update stage, and one logged at the edge where the clear takes effect is captured as the first error after the clear, so the register then holds it with VALID 1 and OVERFLOW 0.
* Reads have no side effect. Reset clears the register.

Drop limit
----------

Release 1.2 adds DROP_LIMIT to every bank. Each outstanding silent drop in a set turns every miss in that set into a discovery broadcast, while each drop saves a back-invalidation. Which costs more depends on the system, so software sets the ceiling per bank, down to no silent drops at all.

When a lookup allocates and every way is valid, its victim is handled by the victim's presence and the set's stash counter as the lookup sees it (read, or forwarded from an older lookup of the set):

* A victim held by exactly one cluster, with the counter below DROP_LIMIT, is dropped silently and the counter counts up.
* Any other victim is removed with a back-invalidation to its holders. If it was held by exactly one cluster, SATURATIONS counts it.

With DROP_LIMIT = 7 (the reset value) this is the behaviour of releases 1.0 and 1.1, exactly. With DROP_LIMIT = 0 no victim is dropped silently in that bank. Lowering the limit lowers no counter. A miss that needs holders discovers while its set's counter is nonzero (or its lost bit set), whatever the limit, and only reinstalls that find a holder count the counter down. While the counter stands at or above the limit every victim is back-invalidated, and once it is below, single-holder victims are dropped again. So at a limit of 1 or more a set's counter can stay nonzero, and a line that was dropped and then evicted silently by its cluster is never counted down, as before.

A lookup compares its counter with DROP_LIMIT at its compare edge, three edges before its response register loads (for a lookup that sends no response, three edges before it would). A write to DROP_LIMIT takes effect at one edge between the rise of ``reg_req`` and ``reg_ack``, like any register write (above). So every lookup whose response loads up to three edges after ``reg_req`` rises uses the old limit, every lookup whose response loads four or more edges after ``reg_ack`` uses the new one, and in between the bank switches once, in response order.

Back-invalidations hold trackers until every target has answered (section Credits below). A low limit turns drops into back-invalidations, so the tracker credit can hold ``req_ready`` low where the reset value would not. Acceptance continues at one request a cycle while at most 10 trackers are busy (plan, section Credits), which holds when every back-invalidation is answered within 6 cycles of its snoop transfer. Slower answers lower the rate, and responses with ``discovered`` = 0 are never delayed by it.


Where requests meet
===================

Two requests to one line in flight
----------------------------------

A lookup issued one or two cycles behind an older lookup of the same set takes the older lookup's rows by forwarding, and a lookup four or more behind reads them from the SRAM. Either way the younger request sees the older one's effect. For example, with line X absent and its set's counter at 0, a read_unique from cluster 1 and a read_shared from cluster 2, accepted in consecutive cycles, are answered in that order. The first gets hit 0 and holders 0. The second gets hit 1, holders {1} and owned 1, and the entry ends as {1, 2}, not owned.

A request to a line under discovery
-----------------------------------

A request to a line under discovery is parked on the discovery's tracker and gets no response then. This holds from the moment the discovering lookup is issued, including requests issued right behind it. After the reinstall's response, the parked requests replay one at a time, in the order in which they were accepted, and each response has ``discovered`` = 1. Each replay sees the entry as the reinstall and the replays before it left it. If a replay misses and needs holders again (for example after an evict in between), it starts a new discovery on the same tracker and the requests behind it stay parked until that discovery's reinstall.

A request just after a reinstall
--------------------------------

The reinstall's tracker matches its line until it closes, at least 7 cycles after the notice of its last reinstall or replay reached the discovery partition and never while a park that its match produced is on its way (plan, section Discovery). Counted at the pins, every request to the line accepted up to 4 cycles after the response of the tracker's last reinstall or replay is parked, whether or not it waits a cycle for its bank slot. A request accepted 5 cycles after that response is parked if it goes to its bank without waiting. One accepted later is parked only behind an older request of the line that is still parked or discovering. A parked request replays behind every request held before it and is answered with ``discovered`` = 1, so no request takes effect before an older parked request of its line. An evict followed by a read of the same line from one cluster therefore takes effect in that order. A request that is not parked is answered as an ordinary request within the bound. Every response reflects the reinstalled entry.

An overtaken reinstall
----------------------

If the line is present when a reinstall reaches compare, the reinstall is cancelled. The discovered holders are discarded, the original request is answered as a hit on the present entry with its op applied and ``discovered`` = 1, and CANCELLED_REINSTALLS counts it. The testbench reaches this through an uncorrectable tag error in another way of the line's set, which sends a read of a present line to discovery.

A request to the victim of a pending back-invalidation
------------------------------------------------------

A request to a line whose back-invalidation has targets that have not answered yet is not held. It is answered within the bound with ``discovered`` = 0, and those targets are counted as holders. They stay in the presence of any entry that a read_shared allocates, and a read_unique lists them for the LLC to invalidate. For example, a read_shared of line X evicts line V, held by clusters 3 and 4, and sends a back-invalidation while ``snoop_ready`` is low. A read_unique of V from cluster 2 four cycles later, in a set whose counter is 0, is answered with hit 0 and holders {3, 4}, and the new entry for V is {2}, owned. The ``owned`` bit of such a response does not reflect the targets.

Same set, different lines
-------------------------

Two lookups of different lines in one set see each other's effect in the order of their responses, by forwarding or through the SRAM. An allocation takes the lowest-numbered invalid way, else the pseudo-LRU victim as the older lookups left the tree. If the younger lookup's line is the older one's victim, it sees the victim as gone. When the victim was sent for back-invalidation, the younger lookup counts the targets as holders (the case above). When the victim was dropped silently, the set's counter is now nonzero, so a read_shared or read_unique of it discovers and an evict or query is answered as a miss.

One bank slot
-------------

Every lookup reads its set and writes it back three cycles later, so no lookup is issued to a bank whose read would fall on another lookup's write slot. A request whose slot is taken waits one cycle at the steering, and its response loads at t + 9. No request waits longer, because the steering lowers ``req_ready`` in advance when the next request might. Reinstalls and replays take slots too. New requests come first, but a reinstall or replay that has waited 16 cycles with its credits available takes the next slot, and ``req_ready`` is lowered for it in advance.

Credits
-------

A new request is accepted only while the trackers (24) and the hold entries (32) each have at least two free entries beyond the lookups in flight, counted as given in the plan, section Credits. When either runs short, ``req_ready`` stays low until entries free. The last entry of each is kept for reinstalls and replays, so discoveries and back-invalidations always complete once the mesh answers. With ``snoop_ready`` held low the trackers stay busy and acceptance stops. No response with ``discovered`` = 0 is delayed by this, and every accepted request is answered once ``snoop_ready`` returns.

Answers that match no tracker
-----------------------------

An answer is dropped, and counted in DROPPED_ANSWERS, when its tracker is not busy, when its bank or set differs from the tracker's line, or when its cluster is not among the tracker's targets that have not answered yet (a second answer from one cluster, say).


Errors
======

A write to a bank's INJECT register arms one fault. It is applied to the next row that the bank writes after the register write takes effect, in the way given by bits 10:8, and then its fault bits 4:0 clear, while bits 10:8 keep the way written. Every lookup writes its set, so the fault lands in the set of the bank's next lookup. A fault armed during the reset sweep is taken by the bank's first lookup. The fault is applied to the SRAM data only, not to the rows forwarded to younger lookups, so it is seen by the next lookup that reads that set from the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - What is seen
   * - one tag bit
     - Responses are unchanged. CORRECTED counts it, LAST_ERROR records set and way, and the row is written back corrected.
   * - two tag bits
     - The way is invalidated and the set's lost bit set. UNCORRECTABLE and LOST_SETS count it, and LAST_ERROR records it with bit 12. A read_shared or read_unique discovers, and another op is answered with hit 0 and error 1, owned 0, and holders only the unanswered back-invalidation targets (none for evict). A reinstall completes as usual with error 1.
   * - one presence bit
     - The way's presence reads as all 16 clusters and is written back so. PARITY counts it.
   * - one meta bit (counter bit 0)
     - Corrected, and counted in META_ERRORS.
   * - two meta bits (counter bits 0 and 1)
     - The set reads as lost, with the counter bits as read (both flipped), and is written back with the lost bit set and new check bits. META_ERRORS and LOST_SETS count it, and every later miss in the set that needs holders discovers.

The lost bit of a set stays set until reset. An error in a way that is not valid is handled and counted the same way as in a valid one. An uncorrectable tag error and a presence parity error in one way invalidate the way, and both are counted.

If a presence parity error revives a way whose stale tag another valid way holds, a lookup of that line acts on both ways: its response merges their presence and owned marks, each way takes the op, and the pseudo-LRU tree is touched at the way numbered by the OR of the two.


Reset
=====

Asserting ``rst_n`` resets the slice together with the cluster caches and the mesh stop that it serves. There is one clock domain. ``rst_n`` must stay low for at least 4 cycles with ``clk`` running.

* ``req_ready``, ``reg_ack``, ``rsp_valid`` and ``snoop_valid`` fall as soon as ``rst_n`` falls, so no transfer happens at an edge where ``rst_n`` is low.
* Requests accepted before the reset are never answered, and snoop messages not yet taken are never sent. Answers that arrive during reset, or at the first three edges after ``rst_n`` rises, are ignored.
* Every register and counter returns to its reset value. The SRAM rows are cleared by the sweep below.

After ``rst_n`` rises, the release passes a two-flop synchronizer and the top's reset pipeline flop, so ``reg_ack``, ``req_ready``, ``rsp_valid`` and ``snoop_valid`` stay low for at least the first four cycles. The register port then works, and an access presented in the first cycle after ``rst_n`` rises is acknowledged within 10 cycles. Each bank then writes zeros to all 256 rows of its four SRAMs, the four banks together. ``req_ready`` rises only when every bank has finished, and never later than 270 cycles after ``rst_n`` rises. STATUS.init_done is 1 from then on. A request offered in the first cycle after ``rst_n`` rises is accepted when ``req_ready`` rises and answered as a miss in an empty filter.

An answer to a snoop sent before the reset finds no busy tracker, or one reused with other bank and set bits, and is dropped and counted.

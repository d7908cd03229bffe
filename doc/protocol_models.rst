Protocol models
===============

The coherence rules of the slice are checked in two Murphi models before the bank and discovery RTL are written. ``model/messages.m`` follows the messages between the clusters, one bank set, the discovery partition and the mesh. ``model/pipeline.m`` follows one bank cycle by cycle, with its SRAM port, forwarding and bank window, and the discovery timing that the bank sees. Both are checked with rumur. ``make model`` (``mk/model.mk``) builds and runs them outside CI, with 4 threads and a limit of five minutes each, and it also runs two variants that must fail.

Message model
-------------

The bank lookup is one atomic step. Notices from the bank to discovery wait in an ordered queue, and a lookup treats the notices still in that queue as the bank window. Discovery takes notices in order, opens trackers, queues snoop messages and issues reinstalls and replays back into the lookup queue. The mesh takes the head of the snoop queue, and every target acts on it at once. Its answer then travels on its own until discovery takes it.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - clusters
     - 2 (scalarset)
   * - lines
     - 3, all in one set
   * - ways
     - 2, with a pseudo-LRU bit
   * - stash counter
     - saturates at 1
   * - trackers, hold slots, snoop slots
     - 3 each
   * - lookups and notices in flight
     - 3 each

With 2 trackers and one of each resource kept back for reinstalls and replays, a new request is only accepted while every tracker is free, so no request could meet a discovery. We therefore use 3 trackers, 3 hold slots and 3 snoop slots.

The model checks:

- at most one owner, and the owner is the only holder;
- every cluster that holds a line is in its entry's presence, or is an unanswered target of a back-invalidation, or the line has no entry and the stash counter or lost bit is set;
- at most one entry per line, and an owned entry has exactly one presence bit;
- at most one discovery tracker per line;
- held requests for one line replay in their arrival order;
- every request is answered, as a liveness property for each cluster;
- no notice, snoop, tracker or hold slot is ever needed beyond what the credits allow, and no message reaches a state that does not expect it (each is an ``error`` in the model).

Pipeline model
--------------

One rule is one clock edge. A lookup moves through steer (edge 1), bank input, read (edge 3), check, compare and update (edge 6), and its notice reaches discovery at edge 8. The SRAM is read at edge 3 and written with the rebuilt row at edge 6. Compare takes the row from the update register of the lookup one ahead, else from the delayed copy of the lookup two ahead, else the read data. The discovery match is sampled at edge 3 from the tracker state before that edge. The bank window holds back-invalidation and discover notices for 8 cycles after the update. A tracker matches until it closes, 7 cycles after its reinstall's update or when its last held request has replayed, whichever is later. It stays open while the park notice of any lookup that its match hit is on its way, so a park never reaches a closed tracker, and the model makes one an error. Steering never issues a lookup three cycles behind another one, and new requests take the steering slot before reinstalls and replays.

The set has one way, 2 lines, 2 clusters, a stash counter that saturates at 1, 3 trackers, 3 hold slots and 4 window entries. A cluster has one request at a time, except that cluster 0 can read a line again while its own evict of that line is unanswered. The mesh answers a whole snoop message in one cycle, at any time after it is sent. The model checks the same invariants as the message model in every cycle, and also that compare always sees the row that a one-lookup-at-a-time bank would hold, that no edge has both a read and a write, and that the bank window never overflows.

In the pipeline models that ``make model`` and ``make model ECO=eco1`` run, a tracker matches for 6 cycles after its reinstall's update, a park that reaches a closed tracker replays at once, and every cluster has one request at a time.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - messages
     - 2,480,133
     - 5,137,590
     - 80 s
     - no error, liveness proved
   * - pipeline
     - 1,153,302
     - 2,045,090
     - 95 s
     - no error
   * - pipeline, discover notices kept 2 cycles only
     - 768,782
     - 1,362,726
     - 51 s
     - no error
   * - pipeline, back-invalidate notices kept 2 cycles only
     - 11,586
     - 13,821
     - under 1 s
     - fails as expected (ownership)
   * - messages, tracker stops matching after its reinstall
     - 7,896,298 (3 clusters, tag errors on)
     - 24,797,536
     - 150 s
     - fails as expected (replay order), not yet rerun at the sizes above

``make model ECO=base3`` checks the models of release 3.0. It applies release 1.2's model patch and then ``eco/base3/model.patch`` to a copy in ``build/base3/model``. It runs the four checks of release 1.2 and one more variant, in which a tracker closes without waiting for the parks of its match (``PARK_HOLDS_CLOSE`` off).

.. list-table::
   :header-rows: 1

   * - run, ``make model ECO=base3``
     - states
     - rules fired
     - time
     - result
   * - messages
     - 5,404,102
     - 14,349,696
     - 177 s
     - no error, liveness proved
   * - pipeline
     - 2,025,100
     - 4,132,754
     - 224 s
     - no error
   * - messages, tracker stops matching after its reinstall
     - 1,704,078
     - 4,797,108
     - 17 s
     - fails as expected (replay order)
   * - pipeline, back-invalidate notices kept 2 cycles only
     - 16,139
     - 22,690
     - 1 s
     - fails as expected (ownership)
   * - pipeline, parks do not hold the tracker open
     - 711,891
     - 1,303,215
     - 16 s
     - fails as expected (park reached a closed tracker)

The pipeline run spends most of its time in the liveness check, which rumur runs on one thread.

What the models leave out
-------------------------

- Reset is not modelled. Every run starts with empty caches, an empty filter and idle trackers.
- Query is not modelled, because it never changes state. Reserved ops are left out for the same reason.
- A cluster drops its copy when it sends the evict. Silent drops by a cluster without an evict are left out, since they only leave presence larger than needed.
- The message model runs without uncorrectable tag errors to stay within five minutes. With them on (a valid way is lost and the lost bit set) and 3 clusters it reached 14 million states without finishing, and found no fault other than the order fault below.
- The steering wait of one cycle, the 16-cycle replay priority, register accesses and error counters are left out. Presence parity and meta-word errors are left out.
- The pipeline model has one way, so every allocation has a victim, and one bank, so the slot calendar only meets its own lookups.
- Only cluster 0 reads a line behind its own evict. The clusters are symmetric in the pipeline model, so this leaves out only the traces in which both clusters do it at once. With both, the run did not finish within five minutes.
- The pipeline model closes a tracker sooner than the RTL. It counts the 7 cycles from the reinstall's update rather than from the notice at discovery, and it closes the tracker as soon as its last replay is done. Which requests are parked therefore differs from the RTL.
- The message model has no park rule. It takes each lookup in one step, a park that reaches a closed tracker replays at once, and every cluster has one request at a time.

Decisions taken in the models
-----------------------------

- The LLC's fill of the requester and its snoop or invalidation of the listed holders happen in the same step as the update. The LLC and the mesh stop must keep a fill from passing a later snoop to the same cluster.
- The mesh delivers snoops to each cluster in the order discovery issued them. The stash counter rule depends on it. If a discovery broadcast could pass an earlier back-invalidation of the same line, a target would answer held for a copy that is about to go, the reinstall would count the stash counter down, and a silently dropped line elsewhere in the set would lose its cover.
- The plan's invariant must also count the targets of a back-invalidation notice that has left the bank but not yet reached discovery. The bank window is what covers these clusters, and the invariant fails without that case at any size.
- A held request is removed from the hold list when its replay issues. The replay counts as in flight until its notice reaches discovery.
- A replay that rediscovers reuses its tracker, so the tracker stays open while its hold list is not empty.

Findings
--------

F1, replay order (message model, fixed in the model by ``MATCH_UNTIL_CLOSE``). A tracker that stops matching 6 cycles after its reinstall still holds requests for the line, and a new request can then overtake them:

#. c2 read_unique X misses with the counter set and becomes discovery T. c0 read_shared X parks on T.
#. The reinstall allocates X owned by c2, and X then leaves the set (an uncorrectable error in the trace, an eviction does the same).
#. T stops matching. c1 read_shared X misses and sends a discover notice, which discovery parks on T.
#. c0's replay meets that notice in the bank window and parks again, now behind c1, so c1 replays before c0.

We propose that a tracker keeps matching until it closes, with the 6 cycles counted from its last reinstall or replay update. Testbench case: three requests to one line, the first discovered, the second held, the line evicted after the reinstall, the third arriving once the reinstall has completed. The responses must follow arrival order.

F2, notice encoding. A bank result carries one notice code. A reinstall or replay that evicts a shared victim needs both back_invalidate and reinstall_done (or replay_done), and a replay that parks or rediscovers must also close the replay. Without it the tracker never closes and its held requests are never answered. We propose an ``rs_source`` field in the result (and ``nt_source`` at discovery), so that any notice from a reinstall or replay also ends it. Discovery already knows which tracker that is, because only one reinstall or replay is in flight. The model carries the source (``NOTICE_SOURCE``). Testbench case: snoop_ready stalled while a discovery completes with a shared victim, then released.

F3, own reinstall in the bank window (pipeline model, fixed in the model). A discover notice enters the bank window before its tracker number is known, so the window cannot tell the discovery's own reinstall from another lookup, and parks it if the answers arrive within 8 cycles of the discovery's update. With 16 answers on one port this cannot happen, but the rule should not rest on that. We propose that a discover entry in the bank window never parks a reinstall, since a line has only one discovery. Testbench case: a discovery whose answers all arrive in the fewest cycles the interface allows.

F4, lookup four cycles behind the eviction of its line (pipeline variant with back-invalidate notices kept only 2 cycles, expected to fail):

#. c1 read_unique X allocates X owned. c0 read_shared X four cycles later hits, and X is shared by c0 and c1.
#. c1 read_shared Y misses with the counter at 0 and evicts X, which sends a back-invalidation to c0 and c1.
#. c0 read_unique X, steered four cycles behind Y, samples the match before discovery has the tracker and reads the row after Y's write. It misses with the counter at 0, allocates X owned by c0 and lists no holders, while c1 still holds X.

The 8-cycle bank window covers this. Testbench case: read_unique to a shared victim 3, 4 and 5 cycles after the request that evicts it, with snoop_ready low.

F5, read_unique overtaking a discovery's tracker creation (pipeline variant with discover notices kept only 2 cycles). The variant did not fail. A lookup that misses the new tracker and becomes a second discovery sends a discover notice, and discovery parks it on the open tracker of its line. The case is covered twice, and we keep the window for it because it saves a needless discover notice. Testbench case: read_unique to a line 3, 4 and 5 cycles after a read_shared of it that becomes a discovery.

F7, evict overtaken by a read from its own cluster (pipeline model with cluster 0's read behind its own evict, and a late park replayed at once):

#. c1 read_shared X allocates X. c0 read_unique Y takes the way and drops X silently, and c0 read_shared X then misses with the counter set and becomes a discovery. c1 answers that it holds X, and the reinstall lists c0 and c1.
#. c0 evicts X 3 cycles after the reinstall's update. Its match hits the tracker, so the evict is parked.
#. The tracker closes before the evict's park notice arrives. The park finds no tracker and replays at once.
#. c0 read_shared X, steered after the close, is not parked. It hits the entry one cycle ahead of the evict's replay, so c0 holds X again, and the replay then removes c0 from the entry.

A tracker stays open until the park notice of every lookup that its match hit has arrived (``PARK_HOLDS_CLOSE``). The read is then matched and parked behind the evict, and a park never reaches a closed tracker. With ``PARK_HOLDS_CLOSE`` off the pipeline run stops at the first park that reaches a closed tracker, as in step 3. Testbench case: bench run discovery (cases park_evict and park_slot of release 3.0), with an evict and then a read of the line from one cluster, accepted 3 and 4 cycles after a reinstall's response (case park_evict), and a request accepted 4 cycles after the response that waits for its bank slot (case park_slot).

Release 1.2, the drop limit
---------------------------

Release 1.2 adds the bank register DROP_LIMIT (interface document, section Drop limit). The release's models stay as they are. The ECO's model patch (``eco/eco1/model.patch``) changes both, and ``make model ECO=eco1`` applies it to a copy in ``build/eco1/model`` and runs the same four checks there, with the same threads and time limit.

In both models the limit is a state variable ``limit`` over the counter's range, and it starts at ``COUNTER_MAX`` as the register starts at its reset value. A victim held by exactly one cluster is dropped silently only while the counter is below ``limit``, and every other victim is back-invalidated. Discovery and the count-down on reinstall are unchanged, so a limit below the counter leaves the counter standing. The rule ``limit written`` sets the limit to any value, unordered against requests:

- In the message model a write can land between any two lookups. The rule is enabled only while a lookup is queued, because only a lookup reads the limit. A write that is always enabled would also hide a stuck state from the deadlock check.
- In the pipeline model a write can land before any edge that has a lookup at compare, so each lookup in flight sees the old or the new value according to its compare edge. The model holds a written value for that one compare, and the limit returns to ``COUNTER_MAX`` after the edge. A write ahead of every compare still gives every sequence of values that the compares can see, so no behaviour is lost, and the state count stays lower. With the limit held until the next write, the pipeline run found no error in 2,925,608 states but took 380 s.

.. list-table::
   :header-rows: 1

   * - run, release 1.2
     - states
     - rules fired
     - time
     - result
   * - messages
     - 5,404,102
     - 14,349,696
     - 211 s
     - no error, liveness proved
   * - pipeline
     - 1,900,046
     - 3,964,022
     - 146 s
     - no error
   * - messages, tracker stops matching after its reinstall
     - 1,973,057
     - 5,612,597
     - 26 s
     - fails as expected (replay order)
   * - pipeline, back-invalidate notices kept 2 cycles only
     - 12,329
     - 17,339
     - under 1 s
     - fails as expected (ownership)

The message run is the long one. It took between 211 s and 242 s in our runs, depending on the machine's load. The variants run at the sizes given above. A failing run stops at the first error that one of its 4 threads meets, so its figures change from run to run. The replay-order trace has no limit write. It is the fault of F1 with two clusters, where an evict takes the line out of the set.

The limit ranges over 0 and 1 in the models, as the counter does. SATURATIONS and the register's read-back are not modelled. The write's timing against ``reg_req`` and ``reg_ack`` is not modelled either, since any compare may see either value.

F6, victim held by one cluster (pipeline variant with back-invalidate notices kept only 2 cycles). With the limit at 0, the case of F4 needs no shared line:

#. c1 read_shared X allocates X, held by c1 alone.
#. c1 read_shared Y misses with the counter at 0. The limit is 0 at its compare, so victim X is back-invalidated where release 1.1 would drop it.
#. c0 read_unique X, steered four cycles behind Y, samples the match before discovery has the back-invalidation's tracker and reads the row after Y's write. It misses with the counter at 0, takes Y as its victim, allocates X owned by c0 and lists no holders, while c1 still holds X.

The 8-cycle bank window covers this as it covers F4. Testbench case: bench run drop_limit, case limit_evicted. With DROP_LIMIT = 0 in bank 1 and ``snoop_ready`` held low, a read_unique from cluster 0 follows, 1 to 8 cycles behind, the read_shared that evicts a line held by cluster 1 alone, and its response must name cluster 1. On a copy of the patched RTL whose window keeps its lines 2 cycles instead of 8 the case fails at distances 5 and 6 (the response names no holder), and on the patched RTL it passes at every distance.

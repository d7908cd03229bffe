=============
Design review
=============

The plan was reviewed against the requirements before any design work by working concrete cases through it and recomputing its budgets, and every fault below was shown with its failing case and fixed in the plan. Rows S1 to S5 come from the second review of the architecture after those fixes. Rows M1 and M2 come from the protocol models (protocol models document, sections Findings and Decisions taken in the models). Rows E1 to E10 come from the review of release 1.2's drop limit and its ECO plan (plan, section Release 1.2, the drop limit), held on the specification and the plan before the change was implemented. Rows B1 to B10 come from the review of release 2.0, the second base (plan, section Release 2.0, the second base), held on the specification, the plan and the integration notes alone before the second base was built for sign-off. Rows F1 to F18 come from the review of release 2.1, the first error in metal (plan, section Release 2.1), held on the specification, the plan and the integration notes alone once the plan and the spare mapping were written and before any ECO layout was made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A read_shared evicts a victim V held by clusters 3 and 4 and sends a back-invalidation while ``snoop_ready`` is low. Four cycles later a read_unique of V finds no tracker, misses with counter 0 and allocates V owned by cluster 2, while 3 and 4 still hold it.
     - high
     - A back-invalidation holds a tracker on its line until every target answers. A later lookup of the line is not held, so it keeps the 9-cycle bound, and counts the unanswered targets as present in its response and in any entry it allocates. A victim still in the forwarding window is handled the same way.
     - protocol model: messages, and bench run collisions
   * - R2
     - A reinstall writes at cycle 105 and its tracker closes at 107. A request to the same line steered at 104 matches at 105, is cancelled at 108 and parks at 110 on a closed tracker, so it is never answered. A reinstall could also match its own tracker.
     - high
     - A tracker's own reinstall and replays never match it. A tracker matches until it closes, no sooner than 6 cycles after its last reinstall or replay notice, and a park that reaches a closed tracker opens one and replays at once.
     - protocol model: pipeline, and bench run discovery (requests streaming behind a reinstall)
   * - R3
     - With ``snoop_ready`` low the snoop queue fills and acceptance stops, but a completing discovery's reinstall takes the idle slot, evicts a shared victim and finds no snoop entry, so the back-invalidation is lost. Replays can also take one hold entry twice.
     - high
     - Reinstalls and replays pass the same tracker and hold credit check as new requests and count as in flight. Every tracker owns its snoop slot, so no snoop credit is needed. The 16-cycle replay rule counts only cycles with credit.
     - bench runs credits and back_invalidation
   * - R4
     - A silently dropped line is later evicted by its cluster. The evict misses, the counter stays up, and sets drift to 7 so that every miss discovers.
     - medium
     - None. Counting down on an evict miss is unsafe, because an evict that crosses a back-invalidation of its own line also misses and a dropped line would be left uncovered. The drift costs discoveries, never coherence, and saturations are counted.
     - protocol model: messages, and bench run back_invalidation (an evict crossing a back-invalidation of its line)
   * - R5
     - Way 3 holds L for clusters 2 and 9 and takes a double-bit tag error. A read_unique of L from cluster 4 misses with counter 0 and reallocates way 3 to L owned by 4, while 2 and 9 keep L. At counter 7, saturating covers nothing new.
     - high
     - A lookup that meets an uncorrectable error never allocates and becomes a discovery. A sticky lost bit per set makes every later miss in the set discover until reset.
     - bench run ecc
   * - R6
     - ``req_ready`` is a scan flop without a clear. ``rst_n`` falls mid-cycle with ``req_valid`` high, the handshake completes at the next edge and the synchronous reset then drops the request. ``reg_ack`` has the same window.
     - high
     - ``req_ready`` and ``reg_ack`` are ANDed with the asynchronously asserted synchronizer output.
     - bench run reset_phases
   * - R7
     - A reset in mid-traffic empties the filter while clusters still hold lines, and a read_unique right after the sweep allocates without snooping. Answers from before the reset count towards a new discovery that reuses the tracker.
     - medium
     - ``rst_n`` resets the whole coherence domain (clusters and mesh stop) with the slice, and the testbench's cluster model resets with it. Answers echo the tracker number and the bank and set bits, and stale ones are dropped.
     - bench run reset_traffic
   * - R8
     - The kit's models of fakeram_256x128 and fakeram7_256x32 OR a write into the row and read X when idle, so the reset sweep cannot clear power-up X and a four-state run fails.
     - medium
     - Our own replace-on-write models with the macros' pins, named as the macros' models.
     - four-state reset run, and bench run ops
   * - R9
     - Measured from the ``clk`` pin, output registers at 500 ps of insertion miss ``rsp_*`` by 104 ps and ``reg_*`` by 224 ps.
     - none
     - No change to the tree. Port budgets count from the mean clock arrival at the registers, which leaves about 400 ps of wire on ``rsp_*``, and port registers sit beside their pins.
     - flat timing (port budgets)
   * - R10
     - Sinks at 500 +- 30 ps with 5% OCV below the root give 530 x 1.05 - 470 x 0.95 = 110 ps of skew, over the 100 ps limit.
     - high
     - Every sink at 500 +- 20 ps, so the worst pair is 90 ps.
     - flat timing (latency and skew at SS and FF)
   * - R11
     - A tap at 260 +- 10 ps and a partition tree at 240 +- 20 ps allow an instance 30 ps off its assumed latency. No FF figure is stated, and an SS figure checked at FF is about 100 ps off.
     - medium
     - Each partition states its tap and SRAM-pin latency at SS and FF from its own tree. Budgets are +- 8 ps at the tap and +- 10 ps inside.
     - flat timing (every instance, both corners)
   * - R12
     - The top's M7 straps run vertically like ``u_discovery``'s M5 pins, so they never cross and its supply is left open.
     - medium
     - Horizontal M6 straps in the top over ``u_discovery`` join its M5 pins to the M7 straps.
     - sign-off grid and IR drop at ``sf_slice``
   * - S1
     - Every tracker holds a discovery and new requests took the last free entries. Each discovery's reinstall needs a tracker for its victim's back-invalidation, so none can proceed and the table never drains.
     - high
     - Fixed. New requests leave one tracker and one hold entry free beyond the lookups in flight, only one reinstall or replay is in flight at a time, and every tracker owns its snoop slot.
     - bench run credits (23 trackers busy, a discovery accepted, every reinstall completes, a hold list filled), and protocol model: messages (liveness)
   * - S2
     - A lookup four cycles after an eviction to the same bank reads the written row, but the back-invalidation notice has not reached the discovery partition, so the match returns no pending targets and the lookup allocates the victim line without them.
     - high
     - Fixed by the bank notice window. The bank keeps each back-invalidated line with its targets for 8 cycles after its write, and compare counts them as pending.
     - bench run collisions (a shared victim's line requested 1 to 8 cycles later with ``snoop_ready`` low), and protocol model: pipeline (its variant without the window fails on ownership)
   * - S3
     - A read_shared of X discovers. Within five cycles a reinstall in the same set counts the stash counter down to 0, and then a read_unique of X gets no match, misses with counter 0 and allocates X owned. That entry is dropped silently, so the discovery's reinstall finds X absent and allocates it from answers that predate the read_unique.
     - high
     - Fixed. The bank notice window also keeps lines that turned into a discovery, and new requests of such a line are parked. The discovery partition matches parks by line.
     - bench run discovery (the read_unique is parked)
   * - S4
     - A single upset in a set's stash counter turns a nonzero count to zero, and the next miss allocates a line that a cluster still holds after a silent drop.
     - medium
     - Fixed by SEC-DED over the stash word {lost, counter}. An uncorrectable stash word reads as lost.
     - bench run ecc
   * - S5
     - A query that meets an uncorrectable tag error must invalidate the way and set the lost bit, but lookups that write nothing had no write slot, so its write falls on another lookup's read.
     - high
     - Fixed. Every lookup reserves its write slot three cycles after its read and writes its rows back, changed or not.
     - bench run ecc (another lookup 3 cycles later, to the same set and to another set)
   * - M1
     - A tracker stops matching 6 cycles after its reinstall while a request is still held on it. The line leaves the set, a newer request misses and discovers, and its notice is parked on the same tracker. The held request's replay then meets that notice in the bank window and is parked again behind the newer request, which replays first.
     - high
     - Fixed. A tracker matches its line until it closes, and closes no sooner than 6 cycles after its last reinstall or replay notice, so a newer request parks behind the held ones. The bank window never parks a reinstall or replay. Held requests replay in arrival order.
     - protocol model: messages (replay order), and bench run discovery (held requests replay in arrival order)
   * - M2
     - A discovery broadcast overtakes an earlier back-invalidation of the same line on its way to a cluster. The cluster answers held for a copy that is about to go, the reinstall counts the stash counter down, and a line dropped silently elsewhere in the set loses its cover.
     - high
     - Requirement on the mesh stop and the clusters. Snoop messages are delivered to each cluster, and answered by it, in the order the slice sent them (interface document, section Snoop messages and answers).
     - integration requirement (integration notes, section Mesh stop). The message model and the testbench's mesh stop deliver in this order.
   * - E1
     - The ECO hangs the limit flops on the clock leaf of the nearest flop. If that leaf lies behind a clock gate that opens only for valid lookups, the synchronous reset never loads 7 while the bank is idle, and a write of DROP_LIMIT to an idle bank is lost.
     - high
     - The ECO takes the leaf of the nearest register-map flop and traces it back to the clock port. A leaf that is not driven through clock buffers alone stops the ECO.
     - ECO stage log (clock leaf traced to the port), and bench run drop_limit (case limit_reset, the read-back with the banks idle) on each ECO'd netlist
   * - E2
     - Only the counter-not-7 term is rewired. If synthesis built the saturation event's counter-is-7 term apart, SATURATIONS misses refusals at a limit below 7. A random query can also take a net that differs from the wanted one only on a rare input, such as a tag hit.
     - medium
     - Both terms are queried in both polarities and every copy is rewired. Patterns are drawn with a bias per block so that full sets and single holders occur. The edited netlist is simulated against the patched RTL's synthesis, register by register, before routing, and sign-off's equivalence checks prove the ECO'd netlist against the re-synthesized patched RTL and the patched RTL.
     - self-check in the ECO stage (it fails on a patch with one load left on the old term or with two limit bits swapped), and sign-off's equiv and rtl checks on each ECO'd bank
   * - E3
     - The register read path at 833 ps leaves 49 ps beside the read multiplexer. An AND-OR for bits 2:0 behind the locked multiplexer adds a gate in series on this path.
     - medium
     - Where an inverter drives the old read value, as synthesis leaves it, the new bit is a NAND of that inverter's input and of the NAND of read select and limit, so the path swaps an inverter for a NAND. Fast cells serve the decode and the read path.
     - sign-off's slack check on each ECO'd bank and flat, and the ECO stage's report of the new endpoints
   * - E4
     - The timing argument covers one endpoint of the compare and leaves out skew, OCV and the 943 ps netlist.
     - low
     - The plan gives the worst slack through the counter-not-7 term with propagated clocks and 5% OCV at both grades (294 ps at 943 ps, 199 ps at 833 ps).
     - sign-off's slack check, and the ECO stage's report through the compare
   * - E5
     - Two new short paths end at existing flops (limit flop to ``rg_rdata`` through two gates, and the last new flop into the next scan flop's SI), and ports reach the limit flops through the new decode. Hold repair on the new flops' pins alone cannot mend the first two.
     - medium
     - Every register pin whose fan-in changed is checked at FF with a 10 ps margin, and a miss gets a delay buffer on the input pin nearest the register along the shortest path that keeps 45 ps of setup slack, in up to three rounds. The register port's inputs, whose minimum input delay is 0, needed 13 such buffers at 943 ps, so the plan's bound on added cells rose from 31 to 40.
     - ECO stage log, and sign-off's slack check in both modes on each ECO'd bank and flat
   * - E6
     - The specification lets lookups in flight around a write use either limit without a bound, so a bank that applied writes late would pass a bench written from it.
     - medium
     - A lookup compares at its compare edge, three edges before its response loads. Responses loading up to three edges after ``reg_req`` rises use the old limit, those from four edges after ``reg_ack`` the new one, and the bank switches once, in response order (interface document, section Drop limit).
     - bench run drop_limit (case limit_switch)
   * - E7
     - States first reachable in release 1.2 are untested: at limit 0 requests and replays back-invalidate and count saturations at counter 0, and a parked lookup must do neither.
     - medium
     - Directed bench cases cross the lookup's source, a single-holder victim, the counter against the limit, and park. The protocol models of release 1.2 let a write change the limit before any compare (protocol models document, section Release 1.2, the drop limit).
     - bench run drop_limit (cases limit_banks and limit_parked), and ``make model ECO=eco1``
   * - E8
     - The wording said that a set above a lowered limit discovers until reinstalls count it down. A trace with counter 5 and limit 2 shows the counter settling at 1, where drops resume and misses keep discovering.
     - low
     - The text now says that misses discover while the counter is nonzero whatever the limit, and that lowering the limit lowers no counter.
     - bench run drop_limit (case limit_lowered)
   * - E9
     - A rebuilt discovery or top that differs from the release would ship without its own sign-off, and the ECO had no configuration of its own.
     - low
     - Every level of each grade has an ECO configuration with the grade's limits, a frozen table against its start database and the ECO's goals. The ECO stage compares the rebuilt final DEF and GDS with the released hashes and says so when one differs, and the ECO's sign-off judges every level in full.
     - ECO stage log (start databases against the release), and the ECO configurations' runs
   * - E10
     - The throughput run at limit 0 has no criterion: with every victim back-invalidated the full rate needs answers within 6 cycles of their snoop transfer.
     - low
     - The interface document and the plan state the condition. The bench prints the round-robin rate at limit 0 with its mesh stop's answer delay, and a slow-answer run at limit 0 checks the 9-cycle bound and the return of ``req_ready``.
     - bench run drop_limit (cases no_drops and slow_answers)
   * - B1
     - Release 1.2's change in the spare types needs about 27 cells: 5 AO22 (three AO221 and two majority gates), 2 XOR2, 18 NAND2 or NOR2 and up to 4 inverters, with 10 to 13 delay buffers. The first mix (one flop, two inverters, two NAND2, two NOR2, one AO22, one XOR2, three buffers) gave four clusters only 4 AO22 and 16 two-input gates, while 8 inverters stayed unused.
     - medium
     - The cluster now holds one flop, one inverter, three NAND2, three NOR2, two AO22, one XOR2 and three buffers. Four clusters hold 8 AO22, 4 XOR2, 24 two-input gates, 4 inverters and 12 buffers, which covers the change at 943 ps; the 13 buffers of the ECO plan's upper estimate take a fifth. The spare check reports how far every register's fourth-nearest cluster lies.
     - spare check on every level's routed layout (reach of four clusters)
   * - B2
     - Discovery's control logic is replicated in 24 trackers and 32 hold entries. A new state bit in every tracker needs 24 or more spare flops, against about one cluster per 25 um.
     - medium
     - None in the spares. A change replicated in every tracker or hold entry is a base-layer change, and the plan says so. The spares serve changes to logic that exists once or a few times (the register map, the match and snoop control, the top's steering and merge).
     - plan, section Release 2.0, spare cells
   * - B3
     - The 30 um bar was recorded, not enforced, and measured to a cluster's mean centre, which a cluster split by legalization across the notch would put where no cell stands. The plan also placed bank clusters in channels between the SRAM pairs, which do not exist.
     - medium
     - The spare check fails when a register lies more than 30 um from its nearest cluster, when a cell lies more than 6 um from its cluster's centre, or when a cluster does not hold exactly the inserted mix. The bank text now names the logic band and the channels inside each SRAM pair.
     - spare check in the own checks of every level and grade; its negative runs on the release's layout and on a cluster pulled apart
   * - B4
     - Nothing checked that every spare input stays on its tie net and every output open after repair, the clock tree and routing, and the checks of the sign-off command had not been seen on spare flops that have no counterpart in the RTL.
     - medium
     - The spare check reads every spare pin on the routed layout: each input on its cluster's tie net, each output open, the tie cell driving that net. The sign-off command's equivalence, structure, LVS and design checks judge the second base's netlists with no entry for spares.
     - spare check; the sign-off runs of every level and grade
   * - B5
     - A flop without a scan input, once used by a metal-only ECO, stands outside every chain and breaks full scan, while release 1.2's three flops were stitched into a chain.
     - medium
     - The spare flop is the block's own scan flop (``SDFHx1``) with its data, scan input, scan enable and clock on the tie net, so an ECO can stitch it into the nearest chain in metal. Chains are stitched before the spares exist, and the chain traces and scan-shift check leave out instances named ``spare_``.
     - chain traces of every level, and scan shift through all 28 chains of the routed slice
   * - B6
     - The flat run counted every register clock pin as a sink, tied spare flops included, and the hold-buffer share could take in the spares' buffers.
     - low
     - Flat timing, the tree's own latency measure and the stage reports leave out instances named ``spare_``, so the sink count is the release's plus the drop limit's 12 flops. The hold-buffer share counts the buffers that hold repair names, and spares are named otherwise.
     - flat timing at both grades (sink count), shares
   * - B7
     - At 833 ps a 15 ps margin for every class but the edge pins leaves the paths inside the top that extraction reads up to 7.6 ps worse, mostly stitched scan paths between flops behind different clock gates, near 7 to 8 ps at FF. The first build of the second base read +9.1 ps flat on the register port's read data into ``req_q``'s scan input.
     - medium
     - The top's stitched scan inputs get a class of their own: each one under 22 ps of hold slack after repair gets a delay buffer ahead of it. The snoop inputs join the data inputs' class. Discovery's own margin at 833 ps goes from 15 to 17 ps, since its routed hold at FF, 13.2 ps in the first build, sets the slice's flat figure below the release's +14.8 ps.
     - flat timing at FF in both modes at 833 ps, and the hold-buffer share of the top
   * - B8
     - The second base changes files that the release flows also read, and a rebuild compared with the recorded release hashes is only a proof if the flows are deterministic.
     - medium
     - Every shared file that changes is guarded: a variable that only the second base sets, or a filter on the ``spare_`` prefix, which matches nothing in a release. Run 24 rebuilt every release layout from a clean checkout to the recorded hashes, so the flows are deterministic, and the release layouts of both grades are rebuilt once more from a clean checkout of the final commit and compared with them.
     - release rebuild against the recorded hashes (run record of release 2.0)
   * - B9
     - If discovery's top-row keep-out were soft, a spare cluster or a hold buffer could still land under the pin edge.
     - low
     - The keep-out is made of hard placement blockages between the row's end caps and tap cells, which are fixed by then, and the spare grid leaves out every blockage. Fill may still go there, which draws no current.
     - sign-off's IR and DRC checks on discovery at both grades
   * - B10
     - The spare grid left out hard blockages only, so a bank cluster could land in the 6 um strips beside the SRAM pin edges that are kept for hold buffers and the SRAM clock drivers.
     - low
     - The grid leaves out soft blockages too, so no cluster centre stands in a strip. Cells of a cluster near a strip's edge can still be legalized into it: in run 26, 7 of the 943 ps bank's 210 spare cells stand inside a strip. The SRAM clock branch that landed 33 ps after its aim in the first build at 833 ps (run 25) had another cause, too few tree buffers to tap, and is mended by taps that may take any of 64.
     - run 26 (spare cells inside the strips, counted on the routed bank's DEF); bank stage report and flat timing (SRAM latencies)
   * - F1
     - A clear built from an access term that stays high until ``rg_ack`` would clear again on the following edges, so an error logged at the first edge of a held write would be wiped at the second.
     - medium
     - The clear is built from the fabric's one-cycle access strobe (``rg_req && !rg_ack && !served``), which the mapping takes by its pattern, and the plan says so.
     - bench case with a clear and an error at one edge; the mapping's check with a clearing write held
   * - F2
     - The plan kept the log's choice of way for two ways in error without stating it, and the specification left bits 11 and 29:13 of LAST_ERROR open.
     - low
     - The plan and the interface specification state the choice (lowest uncorrectable way, else lowest corrected way) and that the other bits read 0.
     - bench case with two ways in error in one lookup
   * - F3
     - If the log event were not masked for a lookup that takes a forwarded row, a second lookup of the same set one cycle behind the first would log the first lookup's error again and set OVERFLOW after one error.
     - medium
     - The event is compare's ``upd_log_error``, which is cleared for forwarded rows exactly as the counters' steps are. The plan says so.
     - bench case with an error in a lookup that takes a forwarded row
   * - F4
     - INJECT armed while VALID is 1.
     - none
     - The injected fault lands in the next written row and is logged only when a later lookup reads it, which then sets OVERFLOW and counts.
     - bench case with INJECT armed while VALID is 1
   * - F5
     - The plan's equations for the new bits had no reset term, and SDFHx1 has no reset pin, so VALID could come up 1 and turn the first real error into an OVERFLOW.
     - medium
     - The RTL resets both bits with the synchronous reset, and the mapping builds the reset into their data logic (the AND with ``rst_n`` and the NOR with the reset), which its check compares with the patched synthesis.
     - bench reads LAST_ERROR = 0 after reset in every bank; four-state run; equivalence
   * - F6
     - The count against the clusters' stock gave no margin and no rule for a type that runs out, and an inverter built from a NAND2 can spill the change into a fifth cluster.
     - low
     - The plan states the margin per type and the rule (the nearest spare of the type in any cluster), and the mapping reports the clusters used.
     - mapping report of each grade
   * - F7
     - Hold on the new short paths was not estimated: the scan links into and out of the new flops have no gate, the read path has one gate, and the register port's inputs arrive at 0 ps through the clear, where release 1.2 needed 12 to 13 delay buffers. Spare wire on the leaf also moves its sinks.
     - high
     - The plan lists the short paths and times them on the routed ECO at FF in both modes and grades; a miss is mended with spare buffers near it as delay cells. The leaf is found by query and the run record gives its latency and the skew with the new sinks.
     - hold at FF on every endpoint whose fan-in changed, and flat timing
   * - F8
     - The scan link had to be a direct QN-to-SI link for the stitch to keep the chain's polarity.
     - low
     - The mapping takes a link where a field's QN drives the next flop's scan input with no cell between and fails if there is none. Two inverting flops keep the polarity, and the chain grows from 567 to 569.
     - chain trace and scan shift of the ECO'd bank and slice
   * - F9
     - The chain traces, the scan-shift check, flat timing's sinks and the tree's reports left out every ``spare_`` instance, so the used flops would be missing from the chain count and from skew.
     - high
     - These checks now leave out only spare flops whose clock is on their tie net. On the second base they read as before (2,266 bank flops on 4 chains).
     - scan shift and flat timing of the ECO'd slice
   * - F10
     - Special wires can differ from the real shapes at line ends, a spare pin can be left without access under held metal, and a touched net routed anew loses its wiring, which on the clock leaf moves every sink.
     - high
     - Nets that only gain pins keep their wiring and get a branch. The stage fails on any open or router violation, and DRC and LVS judge the spliced layout.
     - ECO stage log; sign-off DRC and LVS of the bank and the slice
   * - F11
     - The bank's ECO routed alone could short the top's wires that run inside the bank's edge band down to its pins.
     - high
     - The top's shapes inside the bank's outline stand as obstructions while the touched nets are routed, as in release 1.2.
     - DRC of the merged slice GDS
   * - F12
     - The masks were given as M1 or M2, but M1 holds pins and rails and signal wiring starts on M2, and a connection between rows needs M3.
     - medium
     - The plan predicts V1, M2, V2 and M3 and allows M4 and V3 only for a net named in the run record.
     - layer-by-layer GDS comparison of 2.0 and 2.1
   * - F13
     - An ECO taken on a rebuild that differs from the released base would give metal that fits no wafer, and the comparison against that rebuild would hide it.
     - high
     - The start check fails on any difference from the recorded 2.0 hashes, and the ECO stops.
     - start check of each grade's ECO run
   * - F14
     - An ID read is rare on free patterns, so a select found by the difference of the two netlists rests on few patterns.
     - medium
     - The top's check runs again with the register port's unit held at the top and with its word held at ID, and sign-off's equivalence proves the result.
     - mapping check; equivalence of the ECO'd slice; bench reads of ID
   * - F15
     - A checker that pairs registers by name cannot pair ``spare_cNN_sdfh_0`` with ``last_valid``.
     - medium
     - The mapping keeps the flops in the RTL's phase and writes the used-spare list with each flop's RTL register. Sign-off's equivalence pairs renamed registers by function; any unpaired register fails it.
     - sign-off ``equiv`` and ``rtl`` of the ECO'd bank
   * - F16
     - If the re-driven event net also fed the counters, CORRECTED would stop counting while VALID is 1.
     - medium
     - The net is taken only inside the cone that serves the fields alone, all of whose loads are field logic, and the counters read the update flops directly.
     - bench case counting errors while VALID is 1
   * - F17
     - The setup estimate for the AO22 behind the read multiplexer took no account of the clusters' distance.
     - low
     - The plan gives the estimate from the chosen clusters, and setup is read on the routed ECO.
     - setup at SS of the ECO'd bank, both grades
   * - F18
     - The plan said both equal to and at most the touched nets for ``nets_rerouted``, the kept layers were known only after routing, and the ID text said every later change raises the revision although release 2.0 kept it.
     - low
     - The goal is at most the touched nets, the kept layers follow the layers that the change may use and are committed before the judged run, and the ID text reads from release 2.1 on.
     - sign-off ``frozen``

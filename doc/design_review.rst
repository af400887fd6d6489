Design review
=============

The plan of the card was reviewed before design work started, by working
concrete cases through it and recomputing its budgets. Every fault that could
be shown with a failing case is listed below with its fix and the test or run
that covers it. Later findings, from the model checks and from reading the
plan against the requirements, are added at the end of each table. The
status column says whether the covering test exists and passes today.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 27 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Short resumed fragment. A bulk frame cut through 40 bytes behind its receiver is preempted by our own express frame at byte 200 for 110 byte times. Upstream ends its fragment at byte 250. Our continuation resumes with 50 bytes in hand, runs dry and cannot close legally, so the frame was stomped after its input had already acked it, and nobody replayed it.
     - high
     - A continuation fragment starts only with min(60 bytes, rest of frame) buffered. A frame closed early for the transmitter's own reasons is stomped and queued again under a new number. All splits fall on 4-byte multiples of the frame on every link.
     - two-card test ``tb_r1_short_resume`` (express burst against an upstream preemption 50 bytes later, every offset 0 to 120 bytes, Clause 99 size rules asserted at every transmitter); transmit unit test of every offset
     - passes; the offsets are reached through replay backlog, and whether every offset from 0 to 120 bytes occurs is not measured
   * - R2
     - PAUSE headroom. The bulk queue crosses its threshold while our transmitter is in a 1,522-byte express frame. The neighbor can still send about 3.5 KB, against 2 KB of headroom, and a lost PAUSE had no recovery.
     - high
     - Threshold at 2,560 bytes of a 6,144-byte queue (3,584 bytes of headroom, arithmetic in the specification's Sizes section), PAUSE repeated while above, refusal for room as the backstop.
     - two-card test ``tb_r2_pause_worst``, run once clean and once with the PAUSE corrupted, no frame lost
     - both runs pass
   * - R3
     - Express traffic had no backpressure. Bulk frames to a paused output fill its shared ring, express frames can no longer be admitted, and the express queue fills while the empty bulk queue never sends PAUSE.
     - high
     - Separate ring regions per class with their own admission. The express queue also triggers PAUSE and has the same refusal backstop.
     - two-card test ``tb_r3_express_backpressure``; the three-input express burst needs the switch image
     - bridge case passes; switch case not built
   * - R4
     - Resync started only on a returning receive clock. A neighbor whose core resets while its PHY keeps the link restarts at sequence zero and the link stays down for good. A corrupted INIT was never repeated.
     - high
     - One resync state for all three causes, INIT repeated every 16 us, an INIT with epoch and echo, and the rules of the specification's Resync section.
     - link protocol model (all three causes, INIT loss and duplication); two-card test ``tb_r4_resync_causes`` with the first INIT corrupted
     - model passes; ``tb_r4_resync_causes``, ``tb_reset_core`` and ``tb_reset_pll`` pass
   * - R5
     - A flood reservation let one paused output stall every bulk port: a broadcast reserved all outputs until the paused one freed.
     - medium
     - A flood frame stays in its ingress queue, each output takes its copy when its own ring has room, and the entry is released after the last copy.
     - switch rate test with a broadcast while one output is paused
     - not built (switch image)
   * - R6
     - A cut-through bulk frame whose input is preempted for a long express burst holds its output, because only one bulk frame may be open per link, while other bulk traffic waits.
     - high
     - After a stall longer than one maximum frame time with another bulk frame waiting, the output stomps the frame and queues it again under a new number, ahead of later frames of its flow. The RTL waits 1,000 cycles (16 us), because one preemption by a maximum express frame already stalls a bulk frame for about 790.
     - two-card test ``tb_r6_stalled_cut_through`` for the underrun half; ``tb_sw_r6_stall_waiting`` for the waiting-frame half; the replay unit testbench
     - bridge half passes (a frame whose data stop where no legal cut exists is stomped at once, and its upstream replays it); switch half passes at ``4350c0e`` (stomp 16 us into the stall, good copy delivered under the next number), but the waiting frame is not served sooner, because the crossbar keeps the output bound to the stalled input until its last word, so the idle output of the finding remains
   * - R7
     - Standalone control frames broke the latency limit. A 64-byte ACK on an idle port delayed a data frame by 736 ns, and a single table port made the lookup 144 ns.
     - high
     - ACK, NAK and INIT are 20-byte frames. The start rule was changed again after case S1 below. The table serves lookups on both ports of its block RAMs.
     - full-length latency run with standalone ACKs active, assertion ``latency_600`` in the two-card testbench
     - bridge worst 572.6 ns in ``tb_drift_ppm``; the assertion fails on a planted wire delay (``test-tb-plants``); full-length run and switch not done
   * - R8
     - Preemption overhead. 90% bulk from one input and 10% express of 64-byte frames from another need 102.4% of the output line.
     - medium
     - None in the design, because the cost is 802.3 framing. Line rate is required and shown where preemptions at an output mirror those on its input, and the cross-input case is reported.
     - rate runs, permutation and cross-input cases
     - full-length rate runs not run yet; cross-input case needs the switch image
   * - R9
     - The checker could not predict order, tags, flooding or replay counts, so an exact comparison would fail correct designs.
     - medium
     - The checker compares DA to payload exactly, keeps order within each flow, recomputes tag CRC and FCS, and checks sequence, ack, replay-start and fragment rules as rules.
     - checker seen to fail on a frame swapped within a flow, a replay starting one frame late and a 63-byte fragment
     - passes; fourteen bad traces rejected, four for the rules above and ten for the reset allowances
   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The card-wide gate on control frames starves standalone ACKs. With 64-byte frames at line rate from port *n* to *n* + 1 for *n* = 0 to 6, some input always holds an undecided frame, so idle port 0 never starts an ACK and its neighbor's ring fills in about 190 us. NAK and INIT were gated too.
     - high
     - The gate is removed. A standalone control frame starts whenever the transmitter is idle, and a granted data frame cuts it short and starts after the gap. A cut NAK or INIT is sent again, and the receiver counts the runt and ignores it.
     - transmit unit test of the cut; two-card test with one idle transmitter and all other inputs loaded
     - transmit unit test and ``tb_s1_idle_acks`` pass
   * - S2
     - The 60-byte start rule, applied to first fragments, puts every cut-through bulk frame at about 672 ns or more, because the budget left the wait out.
     - high
     - The buffering rule applies to continuation fragments only. A first fragment cuts through at once, because the upstream first fragment of the same frame already carries at least 60 bytes and our tag has the same size as theirs.
     - latency assertion on bulk frames in the two-card testbench
     - measured bridge latency within the limit; assertion not yet seen to fail
   * - S3
     - The 2 KB express queue refuses frames under legal traffic: two inputs sending 1,522-byte express frames at line rate to two outputs in phase leave the losing input about 600 bytes of room for its next frame.
     - high
     - The express queue is 6 KB like the bulk queue, with the same PAUSE threshold. This adds two block RAMs per port.
     - the switch rate test with this traffic
     - queues are 6 KB in the RTL; the test needs the switch image
   * - S4
     - Ordinary refusal for room can start a resync. A long PAUSE behind one output fills the express queue, frames in flight are refused, the sender's replay timer expires repeatedly without progress, and the resync drops good frames in both directions.
     - high
     - A NAK for a refused frame carries ``noroom`` and is repeated while the queue lacks room, and replay timeouts covered by such a NAK do not count towards a resync.
     - link protocol model (refusal with timeouts); two-card test ``tb_s4_noroom_no_resync``
     - model and ``tb_s4_noroom_no_resync`` pass
   * - S5
     - The INIT exchange can leave one end in resync forever, under either reading of "the peer's INIT": a single answer that is lost, or an answer that waits for a further INIT that never comes.
     - high
     - INIT carries the sender's epoch and the echo of the last epoch received. A port leaves resync only when its own epoch is echoed, and answers every INIT that has ``resync`` set, rewinding only on a new epoch.
     - link protocol model (answer lost, duplicated INIT); two-card test ``tb_r4_resync_causes``
     - model passes; ``tb_r4_resync_causes`` passes
   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A transmitter that can only end frames on 32-bit word boundaries pads every frame whose length is not a multiple of four. A 65-byte frame then takes 96 byte times instead of 93, and the output falls 3% behind an input that sends back to back.
     - high
     - The serializer takes words of one to four bytes, including idle bytes, so every frame and gap ends on the exact byte.
     - serializer unit test of byte counts; line-rate test with odd frame lengths
     - serializer unit test and the odd-length flow of ``tb_line_rate_short`` pass
   * - D2
     - Fragments that split at any byte force byte shifters into every reassembly and transmit path, and a continuation that starts at an odd byte cannot reuse the word alignment of the receive packer.
     - low
     - Every split lies on a multiple of 4 bytes from the first tag byte, on every link, which Clause 99 allows. A fragment that breaks the rule is a receive error.
     - receive MAC unit test of a misaligned split
     - receive MAC unit test passes
   * - D3
     - The switch latency budget, with a cut control frame in front of the data frame and one ingress queue cycle, is 608 ns.
     - high
     - Not fixed yet. The switch image is not built.
     - switch latency run
     - open, listed in the README
   * - D4
     - An INIT whose ``lost`` flag follows a second reset of the same end before its first resync ended looks like a duplicate by epoch alone.
     - medium
     - See the link protocol model's record for the rule that was checked.
     - link protocol model
     - model passes with the epoch rule of the specification's Resync section
   * - D5
     - Flip-flop counters for eight ports (192 of 32 bits) took about 6,000 flip-flops and 3,000 carry cells, all in the host region of the floorplan, which could not hold them, and their read multiplexer spanned the die.
     - medium
     - Each port keeps its counters in one block RAM with a scanner that folds pending increments, and a host read takes the scanner's slot so its value is exact.
     - host bridge unit testbench, reading counters while they count
     - passes
   * - D6
     - The bridge pairs a left port with a right port, so every frame stream crosses the die. The first placement estimated 44.8 MHz for ``core_clk`` with the crossing unregistered.
     - high
     - Two register slices on every stream between partner ports, 32 ns of latency.
     - full place and route
     - see the README
   * - D7
     - A standalone ACK lost on an otherwise idle link is never sent again, because acks are owed only when they change; the peer times out four times and enters resync.
     - medium
     - A duplicate data frame makes the acks owed again, so the replay that the timeout causes brings a new ACK.
     - reference model; two-card case ``tb_lost_ack``
     - passes
   * - D8
     - Resync as first written let a port in resync take or send data frames, applied acks outside the transmit window, ran the replay timer during PAUSE and advanced the epoch on every cause; each gave a counterexample in the link protocol model.
     - high
     - The rules of the specification's Resync, Receive rules and PAUSE sections.
     - link protocol model with each old rule restored by a macro, every one failing
     - passes
   * - D9
     - A receive clock that stops inside a frame leaves the partner's cut-through copy with no data at a point where no legal cut exists. The merge was to wait there, but RGMII cannot hold a frame open without data, so the frame went out with a bad check code instead of the stomp code.
     - high
     - The merge closes a frame of either class with the stomp code as soon as its data run dry where no legal cut exists, and drops the rest. In the bridge this happens only when the upstream copy failed, and the upstream link replays it.
     - two-card case ``tb_r4_resync_causes``
     - passes
   * - D10
     - Around a reset of one card: a port in resync still took frames, sent NAKs and sent replays; a new frame could be numbered between an INIT and its rewind; heads already queued before a renumbering went out with old numbers; an INIT could be cut by the replay that must follow it.
     - high
     - Admission and NAKs only outside resync. A gate drops unsent every head that reaches the merge in resync or that was queued before a renumbering, an INIT rewind or a reset, and the INIT that ends a resync rewinds once more. New fabric frames of a rewinding class wait from C1 to C4. An INIT is never cut.
     - two-card cases ``tb_reset_core``, ``tb_reset_pll`` and the seven ``model_*`` cases with a core reset
     - passes; the link protocol model does not yet contain the gate or the rewind at the end of a resync

Findings on the switch cut-through path
---------------------------------------

The switch's cut-through path (lookup from the receive stream, a table with
four lookup ports, and the early cut of a control frame by a
``frame_coming`` pulse, in *Switch cut-through path*) was reviewed from the
requirements and the changed design alone, before its RTL was written. The
review worked the cases from the documents, run records and RTL, and ran no
tool.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 27 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Idle output with a standalone ACK in progress and drifting clocks. The pulse is registered when the bridge's header reaches its transmit MAC, so the switch cannot beat the bridge's measured 572.6 ns. The tap's own register, a register slice between the port and the table in the middle of the die, and a register for the pulse at the MAC are not in the budget, which reaches 604.6 to 620.6 ns with them. The cut happens at a transmit slot (every 32 ns), not at the next byte.
     - high
     - Build the budget on the bridge's measured path and count every register. Take the DA from the receive MAC's input word (16 ns), raise the pulse with the table result instead of a cycle later (16 ns), and measure the switch under drifting clocks before a margin is quoted.
     - switch two-card latency cases with drifting clocks
     - the DA marker, the pulse with the result and the four-port table are built; the bridge's measured idle-output latency is 405.0 ns under drifting clocks, not 572.6 ns (that figure included frames waiting behind another frame); the switch's drift cases measure 557.0 and 557.9 ns at an idle output, and the budget recounted with the transmit sweep (``test-latency-unit``) is 568 ns with a cut control frame, 32 ns inside the limit before the I/O cells' own delays
   * - S2
     - A pulse whose frame does not follow cuts a NAK. The NAK is then sent whole, and the next real frame to that output waits for all of it (704 ns).
     - medium
     - A cut caused by a pulse does not mark the NAK as cut once; only a frame present at the MAC does. The pulse is raised only for a result that enters an empty result queue, and never for a paused output.
     - transmit unit test and a switch two-card case with a NAK in progress
     - transmit unit test passes (a pulse cut does not use up the NAK's one cut, a pulse while paused cuts nothing); the switch case with a NAK in progress is not written
   * - S3
     - Two inputs receive results for the same idle output in the same cycle. The loser waits for the winner's whole frame (about 12.9 us), although at its first nibble no frame was in progress at that output.
     - medium
     - The limit applies to a frame with no other frame granted or waiting ahead of it for that output, and the testbench's latency assertion uses the same rule.
     - specification, Latency; testbench latency assertion
     - open
   * - S4
     - Control frames that are never cut: a PAUSE in progress (zero quanta) costs about 1.18 us, and an INIT answer up to 160 ns more than the budget.
     - medium
     - Exclude a PAUSE, an INIT and a NAK already cut once from the limit's definition, or budget them.
     - specification, Latency
     - open
   * - S5
     - The bridge pulse taken at the replay engine gains at most 16 ns, and taken at the receive admission it is a new path across the die in a closed image.
     - low
     - Leave the bridge without a pulse unless a measurement shows the need.
     - none
     - open
   * - S6
     - The documents disagree on the table's ports and cycles, and the rule for writing both copies of a way leaves out the clear after reset. Express and bulk lookups of one port could come one cycle apart in the tap's logic, where the table keeps one waiting request per input (no legal stream does this, because a first fragment carries at least 60 bytes).
     - low
     - Every engine write, the clear and the flushes included, writes both copies in one cycle. The minimum spacing of one input's lookups (two cycles) is stated and asserted.
     - address table unit test (copies compared entry by entry, a planted fault that writes one copy only, the spacing assertion seen to fire)
     - passes
   * - S7
     - Four lookup ports take 24 block RAMs for the table against 16 in the estimate.
     - low
     - None needed (160 of 208 block RAMs); the duplication is justified only by a budget that needs it, and the switch budget as built does.
     - synthesis of the switch image
     - the table takes 24 DP16KD

Findings on ending a pause by a tag bit
---------------------------------------

A port used to end a pause with a PAUSE frame of zero quanta, which is 736 ns
on the wire with its gap and cannot be cut, so a frame that reached the idle
output just after it started broke the 600 ns limit in the errored rate
runs. The change moves the resume into a reserved tag bit (``resume``) that
every tag carries from the queue level, sent alone in a standalone ACK when
nothing else goes out. The change was reviewed from the requirements, the
specification and the tag table alone, before its RTL was written. The
review worked the cases by hand and ran no tool. The fixes of P2, P4 and P6
were folded into the change before it was built. The errored rate runs of
both images pass with it.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 27 24 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A repeated PAUSE starts with a queue one word above its threshold. The queue falls below it 32 ns later, and a frame that arrives in the next 100 ns waits for the rest of the PAUSE, about 704 ns on the bridge as built.
     - high
     - Not fixed. Cutting a PAUSE in progress once no queue is above its threshold would fix it, at the cost of a runt on the wire and a new PAUSE at every later crossing.
     - none yet
     - open
   * - P2
     - A PAUSE asked for while a queue was above its threshold waits behind a 1,522-byte express frame, the queue drains meanwhile, and the PAUSE then starts with no queue above its threshold (about 1,150 ns for a frame behind it) and gives the peer 256 fresh quanta. The proposal also contradicted itself on the bit of a PAUSE's own tag.
     - medium
     - The request is checked again when the PAUSE would start and dropped if no queue is above its threshold. Every tag takes the bit from the queue level when it is built.
     - two-card case ``tb_p2_pause_dropped`` with the testbench assertion ``pause_after_drain``
     - passes. B.0's PAUSE state turns on 2.2 us into an express frame and off 5.7 us later, and no PAUSE goes out, while the longer burst of the same case gets its PAUSE. A scratch copy of the RTL that keeps the request fails the case on ``pause_after_drain``. No unit test drives the drop.
   * - P3
     - A NAK that was cut once is sent whole the next time (256 ns with its gap), and a frame that reaches the idle output just after it starts takes 608 ns on the target budget, more as built.
     - medium
     - Not fixed. Letting a frame at an idle output cut a once-cut NAK again is the candidate; the peer's NAK timeout bounds any starvation.
     - none yet
     - open
   * - P4
     - The resume waited for an idle transmitter, and two ports that paused each other each held frames ready for the other, so neither sent its resume and both waited out the quanta (131 us).
     - medium
     - A transmitter held by a received pause counts as idle for the standalone ACK, and a frame held by the pause neither blocks nor cuts it.
     - two-card case ``tb_p4_mutual_pause`` with the testbench assertion ``resume_late``
     - passes. A.4 and B.0 turn their PAUSE states off in the same cycle while each is held by the other, and each releases its peer 230 ns later, about 89 us before the quanta run out. A scratch copy of the RTL in which a held frame blocks the ACK fails the case on ``resume_late``.
   * - P5
     - The standalone ACK that carried the resume is corrupted, no other frame goes to the peer, and the peer stays paused for up to 131 us.
     - low
     - While a resume is owed and the transmitter is idle, the ACK is repeated every 8 us until the quanta of the last PAUSE have run out.
     - none yet
     - open, the repeat is not built; a lost resume leaves the peer paused until its quanta run out, as a lost PAUSE with zero quanta did
   * - P6
     - The proposal did not say whether a resume in a control frame takes effect at the tag CRC or after the FCS, so the model could not predict the peer.
     - low
     - The resume takes effect at the tag CRC, with the tag's acks, for every frame type. The tag table gives bit 30.
     - reference model tests, the wire model's ``paused_until`` and the harness plants ``plant_resume_any`` and ``plant_pause_resume``
     - passes

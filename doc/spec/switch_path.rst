Switch cut-through path
~~~~~~~~~~~~~~~~~~~~~~~

In the switch a frame cannot leave before its destination address has been
looked up, so its path is longer than the bridge's by the DA and the
lookup. We start the lookup from the receive stream, not from the ingress
queue. The header word goes into its queue as in the bridge and waits at the
queue head for its table result, which is the later of the two.

The address tap of each port watches the two reassembled streams between
the receive MAC and the ingress queues. The DA sits in the first two data
words after the header. The receive MAC marks the second of them, the word
that completes the DA, in the cycle it reads that word from the receive
FIFO, and hands the tap its two DA bytes (``rx_da_next``,
``rx_da_next_class`` and ``rx_da_next_high``). The tap then registers the
lookup request in the cycle that word leaves the MAC, which is one cycle
earlier than a tap that waits for the word on the stream. The marker is
kept for a bulk frame across preemption, so a DA completed in a
continuation is marked there. When the first DA word leaves in the cycle of
the mark, the tap takes it from the express bus for either class. The
receive MAC drives both buses with every word it reads, and only a held
last word differs between them, which is never followed by a mark.

The request carries the DA and the class, and it goes out only for a frame
that the replay engine admitted. The admission comes two cycles after the
header, so it is later than the DA word only when the header and both DA
words are read in consecutive cycles. At line rate the FIFO offers a word
every other cycle, and the DA word leaves four cycles after the header. A
frame that ends before its DA is complete still gets one request, in the
cycle after its last word, because the crossbar pairs results with frames
in order. When both classes are due in one cycle, express goes first and
bulk one cycle later. A reset of the port's link state clears the tap with
the queues. Two requests of one port are at least ten cycles apart, because
a first bulk fragment carries at least 60 bytes before any express frame can
start. At the end of an admitted frame whose FCS passed, the tap asks the
table to learn its SA.

The address table answers within four cycles with all eight inputs asking
at once (three alone), the crossbar offers the header to the output's
replay engine two cycles after the header and its result are both present,
and the replay engine passes it to the transmit MAC one cycle later through
its output buffer while its region has 256 words free.

Early cut of a control frame
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A standalone ACK or NAK in progress gives way to a data frame, which then
starts after the 12-byte gap. If the transmit MAC waited for the header
before it cut, the whole gap would be on the path. So each output gets a
``frame_coming`` pulse from the switch fabric in the cycle that a table
result naming it goes straight to the head of an empty result queue. Such a
result belongs to the frame at the head of its ingress queue. The pulse is
combinational from the table's result register, and it is left out for an
output that is disabled or in resync, whose copies the crossbar drops. That
state comes from the far side of the die, so the fabric registers it first,
as the crossbar does, and a block takes effect on the pulse one cycle late. A
result that arrives in the cycle its class is popped, or in the cycle after,
is written through the block RAM even though the queue is empty, and it
raises no pulse. Its frame then cuts a control frame only when its header
reaches the transmit MAC, as it would without the pulse.

The transmit MAC registers the pulse and treats it as a data frame that is
ready for 16 cycles. It cuts a standalone ACK or NAK in progress at its
next transmit slot and starts none until the 16 cycles are over, so that
the gap runs while the frame crosses the crossbar and the replay engine.
INIT and PAUSE are never cut, and a pulse that arrives while the output is
paused is ignored. A cut for a pulse does not count as the NAK's one cut,
because the frame may not follow (it may wait behind another input's frame
at the crossbar, or for ring room). Only a data frame present at the MAC
uses up that cut. A needless cut costs only the control frame, since a cut
NAK is asked for again and acks stay owed until a tag carries them.

The bridge image ties ``frame_coming`` to zero. With the pulse low the
transmit MAC behaves as it did before the pulse was added, cycle for cycle.

The transmit unit test ``coming`` measures the timing. With the pulse in
cycle *p*, the last word of the control frame leaves in cycle *p* or *p* + 1,
and the preamble of a data frame that is already waiting follows in cycle
*p* + 8 or *p* + 9, depending on where the pulse falls between two slots.
Without a control frame in progress the preamble leaves five cycles after
the result, so a cut control frame now costs three or four cycles (48 to
64 ns) instead of the six to seven cycles it cost when the cut waited for
the header.

Budget
^^^^^^

The table gives the worst case of the path as built, from the first
preamble nibble at an RX pin to the first preamble nibble at the TX pin of
an idle output, with all eight inputs asking the table in the same cycle.
Times are the end of each step. The receive side runs to the cycle in which
the table result is in its register, and the transmit side is measured
from the start of that cycle.

.. list-table:: Switch latency as built, worst case (ns)
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Takes
     - Ends at
   * - preamble and SMD
     - 64
     - 64
   * - tag and DA, to the end of the word that completes the DA
     - 128
     - 192
   * - IDDR and packer
     - 16
     - 208
   * - receive FIFO and pointer synchronizer
     - 64
     - 272
   * - phase of the receive clock against ``core_clk``
     - 16
     - 288
   * - FIFO output register
     - 16
     - 304
   * - receive MAC first stage, lookup request registered in the tap
     - 16
     - 320
   * - address table, one cycle behind the partner input of its lane, result three cycles after issue
     - 64
     - 384
   * - result to the first preamble nibble at the TX pin, idle output
     - 120
     - 504
   * - the same with a standalone ACK or NAK to cut
     - 184
     - 568

The transmit side is the worst case of ``test-latency-unit``, which sweeps
``tx_path`` and the RGMII serializer (``tb/unit/tx/tb_coming_sweep.v``). It
raises ``frame_coming`` in cycle *p* and offers the header at the MAC from
cycle *p* + 4, one cycle later than the crossbar and the replay engine
deliver it. At an idle output it sweeps 16 phases of the wire credit, and
with a control frame in progress it puts the pulse at each of the 40 cycles
after the ACK or NAK starts. The idle figure is 120 ns at every phase. With
a control frame to cut the first nibble follows up to 184 ns after the
result (167 or 168 ns when the pulse falls on one phase of the slots and
184 ns on the other), because the gap of 12 bytes after the cut control
frame sets it, and the worst is the same with the header at *p* + 2 to
*p* + 5. The stage fails
when the header comes at *p* + 5, where the idle figure grows to 136 ns.

The receive side follows the bench, which measured the lookup requests of
``tb_sw_drift`` 320.0 to 336.0 ns after the first nibble, at the clock edge
after the request cycle. That is a request registered 304 to 320 ns after
the first nibble, the 16 ns spread being the phase of the receive clock.

So the worst case is 504 ns at an idle output, 96 ns inside the 600 ns
limit, and 568 ns when a control frame has to be cut, 32 ns inside it. The
figures come from the simulation models of the DDR cells, which switch at
their clock edge. The input and output buffers and the clock networks of
the device add a few nanoseconds at each end that the budget leaves out, so
on a board the margin with a cut control frame is below the 32 ns we
require.

The first version of this budget added up planned steps and came to 512 ns
idle and 576 ns with a cut. It counted the transmit side from the result as
144 ns, where the sweep measures 120 ns, and it left out the phase of the
receive clock.

.. list-table:: Two-card switch cases before and after the marker and the pulse, worst latency not excused by the bench (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Before
     - After
   * - ``tb_sw_aging``
     - 494.0
     - 478.0
   * - ``tb_sw_basic``
     - 606.0 (``latency_600`` asserted)
     - 558.0
   * - ``tb_sw_bulk_starved``
     - 476.4
     - 460.4
   * - ``tb_sw_flood``
     - 484.4
     - 468.4
   * - ``tb_sw_flood_busy``
     - 718.0 (``latency_600`` asserted)
     - 540.4
   * - ``tb_sw_mixed``
     - 492.4
     - 476.4
   * - ``tb_sw_r3_express_burst``
     - 484.4
     - 468.4
   * - ``tb_sw_r5_no_broadcast``
     - 478.0
     - 462.0
   * - ``tb_sw_r5_paused_broadcast``
     - 478.0
     - 462.0
   * - ``tb_sw_r6_stall_waiting``
     - 484.4
     - 468.4
   * - ``tb_sw_r7_lookup_contention``
     - 606.0 (``latency_600`` asserted)
     - 558.0
   * - ``tb_sw_r8_cross_input``
     - 476.4
     - 460.4
   * - ``tb_sw_r8_permutation``
     - 596.4
     - 532.4
   * - ``tb_sw_r9_order``
     - 494.0
     - 478.0
   * - ``tb_sw_s3_express_in_phase``
     - 476.4
     - 460.4

The figures come from ``make test-tb-switch`` with ``TB_JOBS=4`` and
``TB_CASE_LIMIT=900``, run twice on one copy of the working tree at the
commit that serves lookups on four block RAM ports: once with the DA marker,
the tap, the fabric pulse and the transmit MAC as described here, and once
with these four files as committed. The register on the blocked state was
added after these runs. Every case gained at least the tap's
16 ns. The cases with a control frame in progress gained more, up to 64 ns
in ``tb_sw_r8_permutation``, and ``tb_sw_r7_lookup_contention``, with all
eight inputs at the table, now passes. ``tb_sw_flood_busy`` still fails on
its flood copies that run dry (14 ``deliver_order`` and 35
``waiting_for_last`` assertions, against 17 and 32 before), and its 718 ns
frame, which waited behind such a copy, did not recur. The bench uses the
case's own clocks, which are not the drifting worst case, so these figures
do not show the margin.

Open points
^^^^^^^^^^^

The limit is taken to apply to a frame with no other frame granted or
waiting ahead of it for its output, and with no PAUSE, INIT or NAK cut once
in progress. These cases cannot be met by any design, and the testbench's
latency assertion must follow the same rule. The switch has not yet been
measured under drifting clocks, so no margin is quoted for it.

Test plan
=========

The two-card testbench runs two instances of ``mbeya_top`` (cards ``A`` and
``B``) with the topology of *Interfaces of the mbeya-llr fabric card*, section
"Test files". Port *n* + 4 of card A is joined to port *n* of card B through
wire models, and an endpoint model sits on each of A.0 to A.3 and B.4 to B.7.
Each card has its own host model on the USB FIFO pins, and each card can
carry either image (see Switch image below). A case is one ``.stim``
file in ``tests/cases/``. The bench writes one ``.trace`` file per case, and
the case passes when the bench raised no assertion, every frame that an
endpoint sent was delivered once with the right bytes, and the rule checker
(``tools/llr_check.py``) finds no violation.

The bench is written in SystemVerilog for Verilator 5.046 (``--binary
--timing``). All of its code is in ``tb/top/``.

Running a case
--------------

``tools/run_tb.py CASE.stim`` builds the bench once into ``build/tb/``
(one binary per pair of card images, named after them, such as
``cards_bridge`` or ``cards_switch_bridge``),
converts the stimulus with ``tools/stim2cmd.py`` into a command file of plain
integers, runs the simulation under a processor-time limit (and a wall-clock
limit four times as long, for a process that stops running), and checks the
trace. The limit is on processor time so that CI, which runs many cases and
stages at once, slows a case down without failing it.
``--top harness`` runs the back-to-back stand-in described below instead of
the cards.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it runs
   * - ``test-tb``
     - every ``tests/cases/tb_*.stim`` except ``tb_harness_*``, and every ``tests/cases/model_*.stim``, on the two cards, 800 s processor-time limit per case, ``TB_JOBS`` (12) cases at a time on one build
   * - ``test-tb-harness``
     - every ``tests/cases/tb_harness_*.stim`` on the stand-in, then ``tb_harness_flips`` with the planted replay fault, which must be caught, then the harness plants below
   * - ``test-tb-plants``
     - the planted faults of the cards below, each on the binary that ``test-tb`` built, each passing only when its own assertion fires
   * - ``test-tb-switch``
     - every ``tests/cases/tb_sw_*.stim``, on one build per pair of images in ``build/tb-switch/`` (two builds side by side), then ``tb_sw_r9_order`` with a planted swap that the checker must reject; the same limit and ``TB_JOBS``

A stage fails when any case fails, when a trace is missing or does not end
with its ``end`` line, when a simulation crashes or runs past its limit, when
the checker is missing or exits non-zero, and when no case is found. Two
lists in ``mk/tb.mk`` qualify this. A case in ``TB_KNOWN_MISSES`` fails for
a reason written beside it. It still runs every time, it counts only when
the checker ran and failed it (or, with the checker passing, a requirement of
``run_tb.py`` failed), and the stage fails when it starts to pass. A case in
``TB_SKIPPED`` cannot be judged yet and is left out of every stage, which
prints it as skipped on every run. ``test-tb-switch`` has its own two lists,
``TB_SWITCH_MISSES`` and ``TB_SWITCH_SKIPPED``, with the same rules.

At its end the bench prints the resume offsets that it saw at each card
output, and ``run_tb.py`` repeats them in its report. A resume offset is the
distance in bytes from a cut that a card output made in a bulk frame to the
next cut of the same frame on the link into that card (the cuts of the
latest copy of the frame on each link). ``tb_r1_short_resume`` fails unless
A.0 shows every offset from 0 to 120 bytes in steps of 4.

``run_tb.py`` rebuilds when the digest of its command line and of every
source differs from the one stored with the binary. File times are not used,
because a file edited while Verilator runs would look older than the binary.
``test-tb`` builds first (``--build-only``) and then starts the cases side by
side, so no two builds ever share a folder.

Time origin
~~~~~~~~~~~

At the start of a run each host model releases the PHY resets (``PHY_RESET``
written to 0), reads ``ID`` and ``IMAGE`` and then polls ``STATUS`` until the
PLL is locked, every receive clock is alive and no port is in resync. When
both cards report that and all eight endpoints have left their own resync,
the links are up. That moment is time zero of the stimulus and of the trace.
Lines from before it (the INIT exchanges of link bring-up) are written with
negative times, so the file stays in time order. Flip statements count frames
from time zero. At 2 us each host model writes ``SCRATCH`` and reads it
back, so every run also shows that a register write lands.

Both cards must report within 2 ms and the endpoints within 3 ms
(``link_up``), and a run whose links do not come up ends there. The plusarg
``+link_up_limit_us=N`` sets the first limit to *N* us and the second to
1.5 *N*, for the planted fault below.

Models
------

Endpoint
~~~~~~~~

Each endpoint is one end of a link with the full link protocol of the
specification. It keeps its own transmit clock with the endpoint's ppm error
and forwards it 90 degrees late, as the card does.

* It sends the frames of its ``flow`` and ``frame`` statements in statement
  order per class, with the contents of the interface's "Frame contents",
  and writes a ``send`` line when a frame first starts.
* An express frame of a ``frame`` statement that falls due while the
  endpoint sends a bulk frame cuts that bulk frame at its next legal point,
  as a neighbouring card would. The statement's time therefore sets the
  upstream cut to within four bytes. Express frames of ``flow`` statements
  wait for the bulk frame to end.
* Sequence numbers run per class. Unacked frames stay in a replay ring of at
  most 128 frames per class. A NAK or a replay timeout (64 us) rewinds the
  class (go-back-N), and four timeouts in a row without ack progress and
  without a ``noroom`` NAK start a resync. The replay timer stands still while
  a received PAUSE holds the transmitter.
* It takes the acks of every tag, PAUSE and INIT included, but only those in
  [``tx_acked``, ``tx_next``] of their class. Others are ignored, and in
  normal operation they raise ``ack_range``.
* It acks in every tag and sends a standalone ACK when idle and acks are owed.
* It NAKs a frame that is ahead or fails, and repeats the NAK after 32 us. A
  NAK still waiting to go out is dropped when the frame it names arrives.
  NAK and INIT go out before any data frame. Endpoint queues are unbounded,
  so it never refuses a frame.
* It starts as a configured port does, in resync at epoch 0 with ``lost``
  set and no peer epoch recorded. It sends INIT at once and every 16 us,
  answers every INIT that has ``resync`` set, and follows the INIT exchange
  and epoch rules of the specification's Resync section: an INIT with epoch
  0 is always new and never recorded, an endpoint at epoch 0 takes the echo
  plus one from the first INIT it accepts, and it leaves resync on an echo
  of its own nonzero epoch. Its INIT carries its ``acked`` numbers and the
  recorded peer epoch as echo (0 when there is none). A receive clock
  without edges for 512 ns also starts a resync.
* In resync it takes no data frame and asks for no NAK, and it sends only
  INIT and PAUSE. The harness endpoints still finish a bulk frame that they
  had already opened, because a continuation is not a new frame.
* It obeys a received PAUSE and sends PAUSE when its ``pause`` statements
  say so.
* It reassembles fragments from the card and asserts every Clause 99 rule
  it can see, then writes a ``deliver`` line for each whole frame.

Endpoints send express frames only between bulk frames, because on the cards
they never preempt. The stand-in harness gives the A side the option to
preempt its own bulk frames, so that the reassembly checks of the B side are
exercised before the cards exist.

Wire model and monitors
~~~~~~~~~~~~~~~~~~~~~~~

A wire model carries one direction of every link, 2 ns long, with the clock
still centred on the data. It flips the bit that a ``flip`` statement names,
holds the receive clock of its card port low during a ``clock_stop``, and
holds the link down while the PHY at either end is in reset. Byte *B* of a
flip counts every byte that the frame puts on the wire after its SMD (or frag
count), mCRC bytes included, so a byte index can aim at the mCRC of a
fragment.

The monitor in every wire model decodes the mPackets as they left the
driver, before any flip, and on card outputs writes the ``wire`` lines. Data
lines carry ``bytes``, the data bytes of the mPacket without its check bytes.
The ``flags`` field of a control line is the number formed by ``noroom`` (1),
``lost`` (2) and ``resync`` (4).

Two options of the wire model are given as plusargs, which ``run_tb.py``
sets for the cases that need them. ``+false_carrier=MASK`` makes the wires
into the card ports of the mask (bit *n* for port code *n*, A.0 to A.7 then
B.0 to B.7) put a false carrier in the byte right after every mPacket: RX_CTL
low at the rising edge and high at the falling edge, with RXD 0x0E, 0x0F and
0x1F in turn, as a PHY reports a false carrier or carrier extension. With
``+mac_lo=X`` and ``+mac_hi=Y`` (hexadecimal) the host models write
``MAC_LO`` and ``MAC_HI`` of both cards before time zero, and the monitor of
every card output checks the source address of each PAUSE against them
(``pause_source``).

A standalone control frame that a data frame cuts short is legal. Cut after
its tag it is written as ``end=cut``, and cut inside its tag it writes
nothing. A NAK or INIT cut twice in a row by one port raises
``ctrl_cut_twice``, because the second attempt must go out whole. A cut
inside the tag cannot be judged, since its type is unknown.

While its card is being configured (see the ``config`` reset below), a
wire that leaves that card holds its receive side idle with a free-running
125 MHz clock, as a PHY that keeps its link would, so the peer never sees
its receive clock stop. The wire returns to the card's own signals once the
host has taken that card's PHYs out of reset again.

The wire models also pass link events to the wire of the other direction.
When a whole INIT with ``resync`` set reaches a port, that port must start
its answering INIT before any data frame that begins more than 500 ns later
(``init_first``). The 500 ns cover a frame that the transmitter had already
taken on when it accepted the INIT (about 150 ns to accept, 48 ns to the pin
and the serializer words in between), and they are our estimate, not a
figure of the specification. Each card output also remembers which of its
frames went out stomped, and a later copy of that sequence number with a good
FCS raises ``replay_stomp``. The marks are cleared when the numbering of the
port restarts (an INIT with ``lost`` in either direction).

The monitors also follow the epoch of every card port. A port whose last
INIT carried ``lost`` and ``resync``, which has sent no data frame since and
has not been sent an echo of its epoch, is in resync with ``lost`` set. A
core or PLL reset of its card in that state must keep its epoch, so the
first whole INIT that the port sends more than 1 us after the reset starts
must carry the same epoch (``epoch_kept``).

Latency
~~~~~~~

The monitors note the first RX nibble of every data frame at a card pin and
the first TX nibble of the same frame (matched by source, class and index) at
the card's output. A ``latency`` line is written when the transmission
started before the frame had finished arriving. The ``latency_600``
assertion fails a frame over 600 ns unless one of these held between its
first RX nibble and its first TX nibble:

* another data mPacket was on the output;
* the output was paused by a received PAUSE;
* a queue of that card was above its PAUSE threshold;
* a reset or a stopped clock of either card lay within the last 300 us.

The threshold state is read from the ``xoff`` input of every transmit path
through a bound watcher. Without it the bench falls back to inferring it from
PAUSE frames on the wire, opening the window 13 us (one maximum frame) before
the first PAUSE with non-zero quanta.

Host model and resets
~~~~~~~~~~~~~~~~~~~~~

The host model runs ``usb_clk`` at 60 MHz and drives the FIFO in synchronous
mode. It samples the card on the rising edge and changes its own outputs on
the falling edge. Write and read packets follow the interface's "Host
packets", and every read answer is compared with the expected value.
Requests wait in one queue and go out in order, and a read holds the queue
until its answer is in or its 200 us are up, so every answer is matched to
its own read. Bring-up, the resets and the ``SCRATCH`` check only put
requests in that queue. None of the bench code that runs at the same time in
several places is a task, because Verilator 5.046 lets two live calls of
one task share their frame. The run record *Two-card testbench: checks seen
to fail* lists what it shares.

.. list-table:: How each reset statement is applied
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Method
   * - ``core``
     - ``core_reset_request`` inside ``mbeya_top`` is forced high for the duration
   * - ``pll``
     - the card's oscillator stops, so the PLL model drops ``LOCK`` and its outputs
   * - ``host``
     - ``host_reset_request`` inside ``mbeya_top`` is forced high. From 200 ns after the force until it is released, a byte taken from the FIFO fails ``host_accept_in_reset``
   * - ``config``
     - a model of loading the bitstream again. The oscillator stops, both reset requests are forced high, and the replay engines' ``epoch`` and ``lost`` registers, which the specification gives no reset, are forced to their configuration value 0 by hierarchical force and released with the requests, keeping that value. Host bytes are refused as for ``host``, and the card's links are held idle with their clocks running as described under the wire model
   * - ``rx0`` to ``rx7``
     - ``PORT_CTRL`` of the port is written with bit 1 set, and back to 0x1 at the end
   * - ``link_reset``
     - ``PORT_CTRL`` of the port is written with 0x5 once, and the bench waits for the card's ``link_reset`` pulse of that port, see *Link resets* below

Each card and domain has one process that applies its resets in time
order. 200 ns after it forces a core or host reset request it checks that
the card's ``core_rst`` or ``host_rst`` has risen (``reset_hook``), and
after a ``config`` reset it checks that every forced register still holds 0.
For every reset a read of ``ID`` is queued 1 us before the reset ends (at
once for a reset shorter than 1.2 us), so that the card takes it in its
first cycles after the reset. The answer must
be 0x4D4C4C52 within 200 us. The read lands within a few cycles of the
release, not in a cycle that the bench chooses, because the host path
crosses clock domains. A core reset returns ``PHY_RESET`` to 0xFF and so holds
every PHY of that card in reset, as the interface says. After a core, PLL or
``config`` reset the host model therefore writes ``PHY_RESET`` to 0 again, as
host software must.

A core, PLL or ``config`` reset resets the link state of every port of that card. A frame
that an endpoint sent before such a reset may then be lost or delivered a
second time, and the endpoints' ``deliver_order`` accepts exactly those
frames out of step. ``run_tb.py`` counts them (``lost or repeated across a
reset``) instead of failing, and the checker decides whether the reset
allows each one. Transmit errors, latency and endpoint link errors are
excused from a reset or stopped clock until 300 us after it. The protocol
checks ``init_first`` and ``replay_stomp`` are excused only during the reset
itself, because the resync that follows is what they check.

Assertions
----------

Every assertion writes an ``assert`` line and fails the case.

.. list-table:: Testbench assertions
   :header-rows: 1
   :widths: 24 22 54

   * - Name
     - Raised by
     - Rule
   * - ``tx_preamble``, ``tx_smd``, ``tx_tag``, ``tx_length``, ``tx_bad_end``, ``tx_runt``, ``tx_error``
     - monitor on each card output
     - a card sends seven preamble bytes (six before SMD-C), known SMDs, good tags, frames as long as their tag says, and ends every data mPacket with an FCS, mCRC or stomp code
   * - ``frag_size``, ``frag_sequence``
     - monitor and endpoint
     - every fragment but the last carries at least 60 bytes, a multiple of 4, with at least 64 left; the last carries at least 64 with its FCS; SMD-C and frag count follow the open SMD-S
   * - ``ep_*``
     - endpoint
     - no tag, FCS, SMD or length error on a link that carries no flip, outside reset windows
   * - ``ack_range``
     - endpoint
     - in normal operation an ack never falls behind the acked number or passes the next number to send
   * - ``deliver_content``, ``deliver_order``
     - endpoint
     - delivered bytes match the frame contents, and each flow arrives in order
   * - ``pause_format``
     - endpoint
     - a received PAUSE is an Annex 31B PAUSE frame
   * - ``link_up``, ``link_down``, ``unsent``, ``unacked``
     - top level, endpoint
     - the links come up within the limits under Time origin, and by the end every endpoint is out of resync with all its frames sent and acked
   * - ``flip_missed``
     - wire model
     - every flip statement found its byte
   * - ``pause_source``
     - monitor on each card output
     - with ``+mac_lo`` and ``+mac_hi``, a PAUSE from port *n* carries the card's address with *n* added to byte 5 only
   * - ``latency_600``
     - monitors
     - see Latency above
   * - ``waiting_for_last``
     - watcher bound to ``tx_path``
     - ``waiting_for_last`` is never high outside reset
   * - ``pause_after_drain``, ``resume_late``
     - watcher bound to ``tx_path``
     - no card port starts a PAUSE more than 200 ns after its PAUSE state turned off, and 28 us after the state turned off the card port at the far end of its link is no longer paused (links with flips, resets and stopped clocks excused); both bounds are our own estimates (28 us covers an express frame and the tagless continuation of the bulk frame it preempted, then a NAK or INIT and the ACK), and the run prints a ``pause state`` line per port
   * - ``tx_underrun``, ``underrun_count``
     - watcher bound to ``rgmii_tx``
     - the serializer never runs empty after a start or middle word (running empty after an end or idle word only lengthens the gap), and its ``underruns`` counter moves exactly when that happens
   * - ``ctrl_cut_twice``, ``init_first``, ``replay_stomp``
     - monitors
     - see Wire model and monitors above
   * - ``host_read``, ``host_timeout``, ``host_bus``, ``host_accept_in_reset``
     - host model
     - register answers are right and arrive, the card never drives the bus while it asks us to, and the host path takes no byte while its domain is in reset
   * - ``host_rvalid``
     - watcher bound to the register block
     - ``reg_rvalid`` comes exactly four cycles after ``reg_read``, and never without it
   * - ``reset_hook``
     - top level
     - a forced core or host reset request raises the card's reset within 200 ns, a ``config`` reset leaves every forced register at its configuration value, and a build has the hierarchical names that the resets force
   * - ``epoch_kept``
     - monitors
     - see Wire model and monitors above

Cases
-----

The case names that the design review refers to are those below. Every case
also runs every assertion above, so each one checks the Clause 99 rules at
every transmitter and the loss, order and content rules at every endpoint.

.. list-table:: Two-card cases
   :header-rows: 1
   :widths: 22 42 22 14

   * - Case
     - What it exercises
     - Rule checked
     - Status
   * - ``tb_line_rate_short``
     - 64 to 128-byte frames of both classes back to back on all four pairs, odd lengths included
     - no loss, order, latency under 600 ns for bulk and express
     - passes
   * - ``tb_stall_pause``
     - B.4 pauses its port for 160 us under line-rate bulk, PAUSE spreads back to A.0
     - PAUSE stops both classes, nothing lost
     - passes
   * - ``tb_nak_cut_backlog``
     - the A.0 to B.4 pair of the errored bridge rate case up to 840 us: A.4 cuts a bulk frame for its own NAK while B.4 forwards it with a backlog of about 420 ns
     - no ``tx_underrun``; B.4 closes its fragment where A.4 cut, nothing lost
     - passes
   * - ``tb_flip_fields``
     - one flip each in tag type, class, seq, length, acks, tag CRC, DA, payload and FCS on A.4, and in two control frames from B.0
     - a dropped tag is recovered by NAK or timer, a failed FCS is stomped downstream and replayed
     - fails ``nak_first`` on ``bad6b96`` (two new frames ahead of the replay of bulk frame 2), passes with ``419da2a`` merged
   * - ``tb_flip_mcrc``
     - a flip in the mCRC of a first fragment on A.4
     - a failed fragment fails its frame, which is replayed
     - passes
   * - ``tb_reset_core``, ``tb_reset_pll``
     - the core domain, or the PLL lock, of card A lost for 20 us in mid-traffic, with a read of ``ID`` as it ends
     - the read answer, no loss outside what the checker allows for a reset, links back up
     - passes
   * - ``tb_reset_host``, ``tb_reset_rx``
     - the host domain of card A, or the receive domains of A.4 and B.6, reset alone for 20 us in mid-traffic
     - the read answer, nothing lost, links back up
     - passes
   * - ``tb_lost_ack``
     - eight standalone ACKs corrupted on endpoint links and between the cards, in mid-stream, before a reverse data frame and as the last ACK of a direction
     - a lost ACK is covered by the next ACK, by the ack in a data tag or by the sender's replay timer; nothing lost or repeated
     - passes
   * - ``tb_drift_ppm``
     - cards at +100 and -100 ppm and endpoints anywhere within 100 ppm
     - no loss, no receive FIFO or serializer fault
     - passes
   * - ``tb_r1_short_resume``
     - 49 bulk frames, each cut upstream at byte 236 and met at A.0 with a backlog three bytes shorter than the one before, see below
     - every resume offset from 0 to 120 bytes at A.0, Clause 99 sizes at every transmitter, no loss
     - passes
   * - ``tb_r2_pause_worst``, ``tb_r2_pause_corrupt``
     - B.0's bulk queue crosses its threshold while B.0 sends 1,522-byte express frames, once with the first PAUSE from B.0 corrupted
     - no loss with the PAUSE late or lost; ``tb_r2_pause_corrupt`` also shows the replay rule
     - ``tb_r2_pause_worst`` passes; ``tb_r2_pause_corrupt`` fails ``nak_first`` on ``bad6b96`` (A.4 sends new bulk frame 8 ahead of the replay of 7 that a ``noroom`` NAK asked for), and a trace of the replay mend's branch passes
   * - ``tb_r3_express_backpressure``
     - heavy express and bulk traffic into a paused output
     - the express queue raises PAUSE, nothing lost
     - passes
   * - ``tb_r4_resync_causes``
     - resync by a stopped receive clock (pair 0), by four replay timeouts (pair 1) and by a core reset of card B (pair 2), with the first INIT after the first two causes corrupted
     - every resync ends and nothing is lost
     - passes
   * - ``tb_r6_stalled_cut_through``
     - a cut-through bulk frame at B.4 stalls for about 110 us behind an express burst that preempted it upstream
     - no stall stomp in the bridge, no loss
     - passes
   * - ``tb_s1_idle_acks``
     - A.4 and B.1 have nothing to send while every other input is loaded
     - standalone ACKs keep the senders' rings from filling
     - passes
   * - ``tb_s4_noroom_no_resync``
     - B.4 paused for 420 us with the first PAUSE from B.0 corrupted, so B.0 refuses frames
     - refusal never starts a resync, nothing lost
     - passes
   * - ``tb_reset_config``
     - card A configured again for 20 us in mid-traffic while its peers keep their receive clocks, see below
     - links back up through the INIT exchange, no loss outside what a reset allows
     - passes
   * - ``tb_reset_core_twice``
     - a second core reset of card A while its links are in resync with ``lost`` set, see below
     - the epoch is kept (``epoch_kept``), links back up, no loss outside what a reset allows
     - passes
   * - ``tb_p2_pause_dropped``
     - B.0's bulk queue crosses its threshold 2.2 us into a 1,522-byte express frame at B.0 and falls below the resume level 5.7 us later, before that frame ends. A longer burst at 100 us stays above the threshold and gets its PAUSE. The ``pause state`` line that the bench prints at its end shows the dropped request, but nothing judges it.
     - no card port starts a PAUSE more than 200 ns after its PAUSE state turned off (``pause_after_drain``), nothing lost
     - passes
   * - ``tb_p4_mutual_pause``
     - endpoints A.0 and B.4 hold their card ports under line-rate bulk both ways, so A.4 and B.0 pause each other with frames for each other in hand, and let go at 70 us
     - once a card port's PAUSE state turns off, the card port at the other end of its link is out of its pause within 28 us (``resume_late``), nothing lost
     - passes
   * - ``tb_counts_express_replay``
     - one express frame from B.0 failed at A.4 and NAKed, and one whose standalone ACK from A.4 is corrupted, so B.0's express timer runs out
     - ``tx_replayed`` of B.0 is 2 and ``replay_timeouts`` 1
     - fails at ``bad6b96``: 4 and 2
   * - ``tb_counts_rx_accepted``
     - three 100-byte express frames from B.0, the first with a damaged tag so that A.4 drops the other two as ahead, then a fourth whose ACK is corrupted, so A.4 receives a whole duplicate
     - ``rx_frames`` and ``rx_express_frames`` of A.4 are 4, ``rx_bytes`` and ``rx_express_bytes`` 400
     - fails at ``bad6b96``: 6 frames and 600 bytes
   * - ``tb_pause_source_address``
     - ``MAC_LO`` 0x00000002 and ``MAC_HI`` 0x00001000, and ports 1 and 5 of both cards sending PAUSE, as in ``tb_p4_mutual_pause`` on the second pair
     - ``pause_source``, ``pause_sent`` of A.1, A.5, B.1 and B.5 at least 1
     - fails at ``bad6b96``: A.5 and B.5 send 07:00:00:00:00:15, A.1 and B.1 03:00:00:00:00:11
   * - ``tb_rx_false_carrier``
     - a false carrier after every mPacket into A.0, A.4, B.0 and B.4, with data frames of both classes, standalone ACKs and a PAUSE from each endpoint
     - no loss, no ``paused_start``; ``rx_fcs_errors``, ``rx_tag_errors``, ``naks_sent`` and ``tx_replayed`` of those ports are 0
     - fails at ``bad6b96``: no data frame of A.0 or B.4 is acked (``unsent``, ``unacked``)
   * - ``tb_replay_bulk_beside_drop``
     - B.5 sends a 76-byte bulk frame and then a 1,048-byte express frame to A.1, whose endpoint fails both on their FCS, NAKs each and holds A.1 with a PAUSE of 2,000 quanta from inside the express frame. Its NAK timer repeats both NAKs. The express repeat (62.3 us) makes the gate of A.1 drop the waiting express replay, and the express class then reads the dropped frame from the ring at a word a cycle for about 4 us. The resume comes at 63.5 us, so the merge starts the bulk replay beside that read.
     - both frames delivered once and whole, no ``waiting_for_last``; ``tx_stomped`` of A.1 is 0 and ``tx_replayed`` 2
     - fails at ``70999d5``: A.1 stomps the bulk replay after 32 bytes and the frame is never delivered (``waiting_for_last``, checker rules ``once`` and ``flow``, ``tx_stomped`` 1); passes at ``99e994a``

The five cases after ``tb_p4_mutual_pause`` are judged on port counters as
well, which the bench reads from every port of both cards at the end of the
run when ``run_tb.py`` asks for them (``+counters=MASK``, one bit per counter
index). ``run_tb.py`` asks for every counter that a case is judged on, by
the table ``REQUIRED_COUNTERS``, and prints ``requirement failed`` for a
count out of its range. The card's ACK that the two counter cases corrupt is
the first control frame of A.4 after 30 us (``flip A.4 nth=1 control ...
after_us=30``), because nothing else goes from A.4 to B.0 then.

The earlier failures of ``tb_reset_core``, ``tb_reset_pll`` and
``tb_r4_resync_causes`` were fixed in the RTL and in the checker, as the run
record *Two-card runs against the RTL* describes.

Every control-frame flip above relies on the count of control frames that a
port sends after time zero. On the cards B.0 goes idle once after its first
express frame and sends a standalone ACK there, so the corrupted PAUSE of
``tb_r2_pause_corrupt`` and ``tb_s4_noroom_no_resync`` is the second control
frame of B.0. The first aim (the first control frame) failed ``flip_missed``
on the cards. ``tb_flip_mcrc`` uses random bulk lengths, because with equal
lengths the lag of A.4 stays exactly one frame and no express frame ever
finds a bulk frame to preempt. Its second flip hits byte 377 of the 6th bulk
start on A.4, which is cut after 376 bytes, and B.0 NAKs that frame right
after the failed fragment. A flip that lands elsewhere fails ``flip_missed``
or is visible in the trace, and the case is then aimed again.

Link resets
~~~~~~~~~~~

A ``link_reset`` statement resets the link state of one card port through
its ``PORT_CTRL``, as host software would. The write crosses the USB FIFO
and the host bridge, and in the runs below it reached the port 426 to 438 ns
after the statement. The bench therefore waits for the card's
``link_reset`` pulse of that port and writes a ``link_reset`` line to the
trace in that cycle, and the checker numbers the port's frames afresh from
that line. A statement with no such line within 2 us fails rule ``reset``.
Endpoint latency and link errors are excused for 300 us after a link reset,
as after any reset.

The checker allows, for each flow through the reset port, exactly the
losses and repeats of the specification's Losses section:

* as the flow's input, the frames that the port had acked upstream and that
  its partner had not yet sent on whole may be lost, and frames that it had
  taken but not acked may be delivered twice;
* as the flow's output, the frames that its receiver had not acked may be
  lost, and one frame more, which the port may have taken from its partner's
  queue without starting it while its line was held.

Frames still waiting in the partner's queues must arrive. In a switch card
the checker cannot tell from the trace which frames the switch dropped for
the port's resync, so a switch port may be reset only where its endpoint
sends nothing, and any frame for it that was sent before its first data
frame after the reset may be missing.

.. list-table:: Link reset cases
   :header-rows: 1
   :widths: 22 42 22 14

   * - Case
     - What it exercises
     - Rule checked
     - Status
   * - ``tb_l1_flush_arrival``
     - A.7's link state is reset while a 1,500-byte bulk frame from B.3 arrives, 370, 556 and 744 bytes in, and four frames of both classes follow the exchange
     - the frames after the exchange arrive once and whole, the interrupted one may be lost
     - fails on ``bad6b96``, passes with ``ef3f4de`` and ``419da2a`` merged
   * - ``tb_l1_flush_held``
     - A.7's link state is reset while A.3 reads a 1,200-byte frame from A.7's queue, about 0.5 and 2.5 us after the endpoint's PAUSE ended, while frames wait there under the PAUSE, and while A.3 is in resync after a stopped receive clock
     - as above
     - fails on ``bad6b96``, passes with ``ef3f4de`` and ``419da2a`` merged
   * - ``tb_l2_reset_acks``
     - A.7's link state is reset from 300 ns before the end of a frame from B.3 to 900 ns after it, in steps of 200 ns, and A.4 to A.6 are reset while they owe a NAK for a corrupted frame
     - ``reset_ack``
     - fails on ``bad6b96``, passes with ``ef3f4de`` and ``419da2a`` merged
   * - ``tb_sw_l4_stale_replay``
     - switch image: the neighbour of A.3 (then A.2) loses a 1,522-byte bulk frame, and the replay waits behind the next bulk frame, which an express frame has preempted and which lies whole in the output buffer; the host resets the port's link state before the express frame ends
     - ``sequence``: the first bulk frame after the exchange is number 0
     - fails on ``bad6b96``, passes with ``419da2a`` merged
   * - ``tb_l6_nak_first``
     - on each of A.0 to A.3 the endpoint loses the first frame of one class while it holds the port with a PAUSE, and a second frame of that class waits at the port; the NAK comes while it waits and the resume 5 us later
     - ``nak_first``
     - fails on ``bad6b96``, passes with ``ef3f4de`` and ``419da2a`` merged
   * - ``tb_reset_replay_header``
     - bridge image: on each of the eight card ports in turn the neighbour loses the first of six 64-byte bulk frames and NAKs it, and the host resets the port's link state during the replay, each port's write 6 ns later than the one before; the rounds on A.1, B.4 and B.5 reach the bulk class in the cycle in which it pushes a replayed header; two 100-byte bulk frames follow the exchange
     - ``sequence``: the first bulk frame after the exchange is number 0, and both new frames arrive once
     - fails on ``1798c06``, passes on ``8ea88d2``
   * - ``tb_sw_reset_replay_header``
     - switch image: the same on A.0 to A.2 and B.4 to B.6, with the frames sent from A.3 and B.7; the round on A.0 reaches the header push
     - as above
     - fails on ``1798c06``, passes on ``8ea88d2``

``ef3f4de`` and ``419da2a`` are the heads of the bridge flush mend and of
the replay mends that were merged onto these cases for the runs of *Two-card
testbench: checks seen to fail*. ``tb_l2_reset_acks`` needs both, because
its first round also loses a frame to the splice.

The link faults that these cases show need rules of their own in the
checker. Each was seen to reject an edited trace
(``tests/cases/checker_bad_*``), as recorded in *Two-card testbench: checks
seen to fail*.

.. list-table:: Checker rules for link resets and replays
   :header-rows: 1
   :widths: 14 62 24

   * - Rule
     - Violation
     - Bad trace
   * - ``reset_ack``
     - after a reset of a port's link state (of the card or of the port alone), a tag of that port that starts from 200 ns before the reset up to its INIT with ``lost`` carries an ack that falls back from the port's last tag before that; the 200 ns cover a tag that latches its acks after the frame started
     - ``checker_bad_reset_ack``
   * - ``nak_first``
     - a NAK for a frame that the port had sent reached the port (a ``ctrl`` line of its peer card port, or a ``nak_in`` line), and a new frame of that class starts there 320 ns or more later, with no renumbering of either end in between
     - ``checker_bad_nak_first``
   * - ``sequence``
     - after a link reset, the port's first frame of a class is not number 0
     - ``checker_bad_stale_replay``

The 320 ns of ``nak_first`` come from the specification. The FCS verdict of
the NAK reaches the core 112 ns after its last byte (*Stomp margin*), the
tag pipeline takes four cycles to accept it (64 ns), and a frame that the
transmit side had already taken reaches the pin through the merge and the
transmit start (32 and 48 ns in the bridge latency budget). That is 256 ns,
and four cycles are added for margin. A frame of the class that started
before then is in progress, and the rule judges the next one.

Short resumed fragment
~~~~~~~~~~~~~~~~~~~~~~

The review case needs a card output that cuts a bulk frame for an express
frame a few bytes before the link into the card cuts the same frame. In the
bridge an output gets express frames only from the link that carries the
bulk frame, and such an express frame always arrives behind the upstream
cut, so the output cuts first only when it runs behind its input. An output
that keeps up simply runs dry at the upstream cut and closes its fragment
there, which is offset 0. ``tb_r1_short_resume`` builds the backlog on
purpose, with A.0 as our output and B.4 to B.0 as the upstream link. It has
49 sub-cases, 10 us apart, and each does this:

1. Endpoint A.0 sends PAUSE with 4 quanta (2,048 ns), which holds the idle
   output A.0.
2. Endpoint B.4 sends bulk frame F (400 bytes), which reaches A.4 while A.0
   is still paused. F waits in A.4's ingress queue, and once the pause ends
   A.0 runs behind its input by what arrived in the meantime.
3. Express frame E (64 bytes) of a ``frame`` statement falls due about 240
   bytes into F, so endpoint B.4 cuts F at byte 236 (counted from the first
   tag byte). Card B keeps up and passes the cut on unchanged at B.0.
4. When E reaches A.0's merge, A.0 is still inside F. It cuts F at the next
   legal point, sends E, and starts the continuation under the 60-byte
   buffering rule, with the bytes up to the upstream cut in hand and the
   rest still to come from B.0.

F starts 24 ns later in every sub-case than in the one before, which
shortens the backlog by three bytes. That is less than the 4-byte step of
legal cuts, so no offset can be skipped. ``tb/top/gen_r1_short_resume.py``
writes the stimulus from these numbers.

In the run of ``make test-tb BUILD=build/h6 TB_JOBS=4`` on a copy of the
working tree at commit ``ecd5997``, A.0's first fragments ended at 100 to
236 bytes, so the case reached every offset from 0 to 136 bytes. Sub-case 43
shows the hardest end of the range. B.0 cut F after 236 bytes, A.0 cut it
after 228 and sent E, and then held the continuation until the upstream
continuation had brought its buffer to 60 bytes:

.. code-block:: text

   454228400 wire B.0 data class=bulk seq=43 len=400 ... frag=first end=mcrc bytes=236
   454820400 wire A.0 data class=bulk seq=43 len=400 ... frag=first end=mcrc bytes=228
   455556400 wire A.0 data class=express seq=43 len=64 ... frag=whole end=fcs bytes=68
   456916400 wire B.0 data class=bulk seq=43 len=400 ... frag=last end=fcs bytes=168
   457732400 wire A.0 data class=bulk seq=43 len=400 ... frag=last end=fcs bytes=176

No continuation at A.0 ran dry in this run, so the rule that closes a dry
fragment at the upstream cut is exercised only with offset 0.

Configuration and repeated resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_reset_config`` configures card A again at 60 us for 20 us while four
flows run through it, with the ``config`` reset described under Host model
and resets. Card B and the endpoints on A.0 to A.3 keep their receive clocks
and so stay in normal operation, still holding the epoch that card A's ports
had before. That is the situation of the specification's worked case for
configuration: the links must come back through the INIT exchange alone,
and nothing may be lost or repeated beyond what a reset of card A allows.

``tb_reset_core_twice`` resets card A's core at 60 us for 10 us and again at
73 us for 5 us. The first INITs after the first reset go out at 70.3 us with
``lost`` and ``resync`` and epoch 2, and no port of card A has left resync
when the second reset begins, so the second reset is a reset in resync with
``lost`` set and every port must keep epoch 2 (``epoch_kept``).
``model_epoch_repeated_causes`` and ``model_resync_sends_no_data`` make the
same check with resets 10 us and 2 us apart.

Both cases failed on the replay engine before commit ``f9c2a80``. After
configuration every port of card A stepped its configuration value 0 to
epoch 1 and sent INIT with epoch 1 and ``lost``. Card B and the endpoints had
recorded epoch 1 before, took the INIT as a duplicate and never renumbered,
so A.0 and A.1 raised ``ack_range`` from 97 us on and 131 frames were never
delivered. In ``tb_reset_core_twice`` the second reset stepped the epoch from
2 to 3 and every port of card A raised ``epoch_kept``. With the epoch rules
of commit ``f9c2a80`` both pass, with the rest of ``test-tb`` (``make test-tb
BUILD=build/h11 TB_JOBS=4``, 35 cases, on a copy of the tree with the
``rtl/`` of that commit).

Run time
~~~~~~~~

``make test-tb test-tb-plants test-tb-harness BUILD=build/h6 TB_JOBS=4``
took 13 min 48 s on the shared 15-core build machine with a load average
of about 23. ``test-tb`` took 10 min 55 s of it, 164 s of which built the
cards, ``test-tb-plants`` about 70 s with the 12 plants it had then, and
``test-tb-harness`` about 100 s.
The longest case was ``model_double_reset_refused`` at 120 s. Under a load
average near 40 the same stage ran five cases past what was then a 240 s
wall-clock limit, and in one CI run a case of ``test-tb`` failed that way
beside the switch's cases and the syntheses. The limit is now 800 s of the
simulation's own processor time, which the load does not raise. One case
alone runs at about 10 to 20 us of simulated time per second.

Switch image
------------

Either card can carry the switch image. The stimulus says which with
``image switch`` (both cards) or ``image A=switch B=bridge``, and
``run_tb.py`` builds one binary per pair of images (``-GIMAGE_A`` and
``-GIMAGE_B`` of ``tb_top``). The wiring stays as for the bridge. Two switch
cards are joined by exactly one enabled link, because a flood would
otherwise circle between them, so a two-switch case disables the other three
links at both ends. A switch card linked to a bridge card keeps all four.
The statements are listed in *Interfaces of the mbeya-llr fabric card*,
section "Test files", and the checker's rules, with its model of learning,
in *Checking switch traces*. ``stim2cmd.py`` refuses a stimulus that breaks
the one-link rule, puts a table entry on a bridge card, gives a set a fifth
entry, gives an endpoint a group address, or sends to a shared address by
another name than its first endpoint.

Bring-up and the host
~~~~~~~~~~~~~~~~~~~~~

Before time zero each host model also writes 0 to ``PORT_CTRL`` of every
port named in a ``disable`` statement, and writes each ``table`` entry of
its card. The entries of one set take ways 0 to 3 in statement order, static
unless the statement says ``dynamic``. Each is written after ``TABLE_CMD``
has stopped reading busy (the table clears itself for 1,024 cycles after
reset), and is then read back with a read command. Both the write and the
read must finish within 200 us, the write must not be refused
(``table_write``), and the entry read back must match (``host_read``). For
example, ``table A B.5 port=4`` writes ``TABLE_MAC_LO`` 0x00000002,
``TABLE_MAC_HI`` 0xC0040501 and ``TABLE_CMD`` 0x90000000 plus the index,
four times the set of 02:00:00:00:01:05. An ``address`` statement changes
the station address that the endpoint sends and the bench writes.

At the end of every run with a switch card, the host model reads five
counters of every port of that card (``rx_refused``, ``tx_stomped``,
``dropped_in_resync``, ``stall_stomps``, ``dropped_empty_mask``) and all four
ways of the set of every endpoint that sent a frame, and the bench prints
them. ``run_tb.py`` prints the counters that are not zero and judges the
table. Every station whose frames reached a switch card must be held there
in exactly one way, at the port where the frames of its latest sender
arrive and as a learned entry, unless the stimulus wrote it as static. A set
that more than four addresses reached is left to the checker, which follows
its evictions. With the scaled aging of
``tb_sw_aging`` (``TABLE_TICK`` 8,192 and ``TABLE_AGE`` 1, given as
plusargs by ``run_tb.py``) an entry must be gone once its last frame is
older than four ticks and one sweep (590 us), and it is not judged between
three ticks (393 us) and that.

Endpoints and checks
~~~~~~~~~~~~~~~~~~~~

An endpoint reports every frame that reaches it. It takes the destination
from the DA (an endpoint, ``bcast`` for ff:ff:ff:ff:ff:ff or ``mcast`` for
03:00:00:00:00:00), writes ``dst=`` on the ``deliver`` line when that is not
itself, and keeps order per source, destination and class. On a run with a
switch card ``run_tb.py`` requires every frame at one endpoint at least,
because a table may send a unicast frame to the port of another station;
in the bridge image it requires a unicast frame at its own destination.
Which endpoints a frame must reach, and that each is reached once, is the
checker's (rules ``learn`` and ``once``).

The wire monitor of every link into a switch card writes an ``arrive`` line
for each copy of a data frame, which places the card's learns and lookups
for the checker. A second watcher bound to ``address_table`` measures, on
every switch card, the time from the last nibble of a frame at its pin to
its learn request and to the table write, and from the first nibble to the
lookup request. The bench prints them (``table timing``), and ``run_tb.py``
fails the run when a write or a lookup falls outside the windows that the
checker assumes (``requirement failed``).

A watcher bound to ``address_table`` counts the lookups of every cycle. The
bench prints the most lookups seen in one cycle, the most inputs that asked
within four cycles (one round of the table's issue slots) and the longest
time from request to result. The latency assertion is the one of Latency
above. It does not yet follow the specification's newer rule for the switch,
which excuses a frame that waits behind another frame granted for the same
output and a PAUSE, INIT or NAK already cut once in progress. A frame that
waits behind another data frame at its output is excused as before.

Some cases are judged on more than the checker's rules, by tables in
``run_tb.py``. Each failure prints ``requirement failed``.

.. list-table:: Requirements of single switch cases
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Requirement
   * - ``tb_sw_r6_stall_waiting``
     - ``stall_stomps`` of A.3 at least 1
   * - ``tb_sw_s3_express_in_phase``
     - ``rx_refused`` of A.0 and A.1 is 0
   * - ``tb_sw_r7_lookup_contention``
     - all eight inputs of card A ask the table within four cycles at least once
   * - ``tb_sw_r8_permutation``
     - no port of card A sends PAUSE
   * - ``tb_sw_flood_rewind``
     - ``naks_received`` of A.4 at least 14, one NAK a round
   * - ``tb_sw_queue_full_refusal``
     - ``rx_refused`` of A.0 at least 1
   * - ``tb_sw_replay_bulk_beside_drop``
     - ``tx_stomped`` of A.1 is 0 and ``tx_replayed`` of A.1 is 2

For every switch card output ``run_tb.py`` also prints how many data frames
it sent and how busy its line was from its first to its last data mPacket,
preamble and gaps included. The R5 and R8 cases are read from these lines.

Switch cases
~~~~~~~~~~~~

The table gives the result of each case in the latest run recorded in
*Two-card testbench: switch image*, on the RTL of commit ``cf72ec9``. The
latency column is the worst latency that the bench did not excuse, and the
frame that gave it.

.. list-table:: Switch cases
   :header-rows: 1
   :widths: 22 38 18 10 12

   * - Case
     - What it exercises
     - Rule checked
     - Latency
     - Status
   * - ``tb_sw_basic``
     - two switch cards joined by A.4 and B.0, unicast of both classes through static entries, on one card and across the link
     - checker, learning
     - 558.0 ns, B.0 to B.4
     - passes
   * - ``tb_sw_flood``
     - unknown unicast, broadcast and multicast of both classes, one frame at a time
     - every flood copy once
     - 468.4 ns, B.4 to B.5
     - passes
   * - ``tb_sw_mixed``
     - a switch card linked to a bridge card on all four links, unicast, then floods one at a time
     - checker, learning
     - 476.4 ns, A.3 to A.0
     - passes
   * - ``tb_sw_aging``
     - senders without static entries, aging second scaled to 131 us
     - A.0 aged out, B.4 and A.1 still learned
     - 478.0 ns, A.4 to A.3
     - passes
   * - ``tb_sw_r3_express_burst``
     - R3: three inputs send two 1,522-byte express frames each to A.3 at once, then A.3 paused for 128 us with 20 bulk frames queued for it and three express frames behind them
     - no loss
     - 468.4 ns, B.4 to B.0
     - passes
   * - ``tb_sw_r5_paused_broadcast``
     - R5: a broadcast while A.3 is paused and A.0 to A.2 carry line-rate unicast
     - no loss, throughput against ``tb_sw_r5_no_broadcast``
     - 462.0 ns, A.4 to A.2
     - passes
   * - ``tb_sw_r5_no_broadcast``
     - the same without the broadcast
     - no loss
     - 462.0 ns, A.4 to A.2
     - passes
   * - ``tb_sw_r6_stall_waiting``
     - R6: A.0 cuts its bulk frame to A.3 for 112 us of express frames while A.1's bulk frame waits for A.3
     - ``stall_stomps`` at A.3, no loss
     - 468.4 ns, A.0 to A.3
     - passes at ``4350c0e``: one stall stomp, good copy delivered
   * - ``tb_sw_r7_lookup_contention``
     - R7: card A switch, card B bridge, all eight inputs of card A to distinct outputs in 48 sub-cases, swept across the bridge's latency, with standalone ACKs in progress at the outputs
     - eight inputs at the table within four cycles, ``latency_600``
     - 558.0 ns, A.5 to A.1
     - passes
   * - ``tb_sw_r8_permutation``
     - R8: card A switch, card B bridge, every endpoint sends to its partner at line rate in both classes
     - no PAUSE from card A, no loss
     - 532.4 ns, A.0 to A.4
     - passes
   * - ``tb_sw_r8_cross_input``
     - R8: A.3 offered 90% bulk from A.1 and 10% 64-byte express from A.2
     - no loss; A.3 busy 100.1% of its 254 us
     - 460.4 ns, A.2 to A.3
     - passes
   * - ``tb_sw_r9_order``
     - R9: three inputs and both classes meet at A.2 at about 90% of its line
     - checker accepts the interleaving; with ``+plant_deliver_swap`` it must fail rule ``order``
     - 478.0 ns, A.4 to A.2
     - passes, plant caught
   * - ``tb_sw_s3_express_in_phase``
     - S3: A.0 and A.1 send 1,522-byte express frames back to back, both to A.2 and then both to A.3
     - ``rx_refused`` 0
     - 460.4 ns, A.0 to A.2
     - passes
   * - ``tb_sw_flood_busy``
     - floods that meet unicast and express frames at the outputs of two switch cards
     - no loss
     - 478.0 ns
     - passes
   * - ``tb_sw_bulk_starved``
     - bulk frames for A.2 wait 80 us behind express frames from two inputs
     - checker rule ``replay``
     - 460.4 ns, A.0 to A.2
     - passes
   * - ``tb_sw_learning``
     - two switch cards with no table entries: unknown unicast floods until its destination sends, then goes to one port, in both classes, and a destination that never sends
     - ``learn``, table read
     - 542.0 ns, A.4 to A.1
     - passes
   * - ``tb_sw_station_move``
     - a dynamic entry written by the host moved by learning, a station that moves from A.1 to A.3, and a static entry that a station sending from another port must not move
     - ``learn``, table read
     - 548.4 ns, B.5 to B.0
     - passes
   * - ``tb_sw_full_set``
     - five addresses in set 4 of card A (card B a bridge): A.0 to A.3 fill the set, B.4 replaces A.0 and A.0 then replaces B.4
     - ``learn``
     - 478.0 ns, A.5 to A.0
     - passes
   * - ``tb_sw_drift``
     - two switch cards at +100 and -100 ppm, endpoints within 100 ppm, after every station has sent once; one flow for each output and bulk only on the link
     - ``latency_600``
     - 557.0 ns, A.4 to A.1
     - passes
   * - ``tb_sw_drift_preempt``
     - the flows of ``tb_sw_basic`` at the clocks of ``tb_sw_drift``, with both classes on the link and at two outputs
     - ``latency_600``, no loss
     - 557.9 ns
     - passes
   * - ``tb_sw_flood_rewind``
     - a 300-byte broadcast from A.0 granted to A.4 as B.0's NAK for a 64-byte frame from A.1 reaches A.4, in 14 rounds 16 ns apart (see below)
     - checker rule ``once``, ``waiting_for_last``
     - 460.4 ns at ``bad6b96``
     - fails at ``bad6b96``: rounds 4 to 11 lose the broadcast at the six other outputs
   * - ``tb_sw_flood_timeout``
     - a 300-byte broadcast granted to A.4 to A.7 as their bulk replay timers run out 0.44 to 0.62 us after it starts, because card B's ACKs for a 64-byte frame through each were corrupted
     - checker rule ``once``, ``waiting_for_last``
     - 468.4 ns at ``bad6b96``
     - fails at ``bad6b96``: A.1 to A.3, A.6 and A.7 stomp the broadcast after 8 data bytes
   * - ``tb_sw_queue_full_refusal``
     - A.0's bulk queue filled to exactly 1,536 words (3 x 1,522 + 1,506 + 64 bytes) behind a paused A.2, A.0's PAUSE corrupted, the next 64-byte frame refused
     - no RTL assertion, ``rx_refused`` of A.0
     - no frame cut through
     - fails at ``bad6b96``: ``ingress_queue assertion: word lost on a full queue`` at every refusal
   * - ``tb_sw_replay_bulk_beside_drop``
     - the input of ``tb_replay_bulk_beside_drop`` on two switch cards joined by A.4 and B.0, where the frames reach A.1 from A.4
     - both frames delivered once and whole, no ``waiting_for_last``, the counters above
     - 462.0 ns at ``99e994a``
     - fails at ``70999d5``: A.1 stomps the bulk replay after 32 bytes and the frame is never delivered (``waiting_for_last``, checker rules ``once`` and ``flow``, ``tx_stomped`` 1); passes at ``99e994a``

In that run the twenty cases of ``test-tb-switch`` took about 4 min on four
jobs, after its two builds side by side (6.5 min at a load average near 70).

``tb/top/gen_sw_r7_lookup.py`` writes ``tb_sw_r7_lookup_contention``. Its
card B endpoints send 400 ns plus 4 ns per sub-case ahead of card A's, and
card A's endpoints send an extra frame 500 ns plus 24 ns per sub-case
ahead, so that an ACK for it is on the output when the frame from card B
arrives. In the recorded run two of the first sub-case's ACKs were cut.

``tb/top/gen_sw_flood_rewind.py`` writes ``tb_sw_flood_rewind``. Each round
starts with a 64-byte bulk frame from A.1 to B.4, whose copy out of A.4 gets
a payload bit flipped (the first bulk frame of A.4 after the round's start,
``after_us``), so B.0 stomps it on to B.4 and NAKs it about 380 ns after it
ends at A.4. A.0's broadcast starts 1,184 ns after the unicast frame in the
first round and 16 ns later in each round after it. The crossbar grants an
output on a room flag up to four cycles old, so in some rounds the grant at
A.4 falls just before the NAK is taken. On the RTL of ``bad6b96`` A.4 then
refuses the header until its replay is over. That happened in rounds 4 to 11
(1,248 to 1,360 ns), where the other six outputs sent 8 data bytes and the
stomp code:

.. code-block:: text

   43108400 wire A.4 data class=bulk seq=8 len=64 ... frag=whole end=fcs bytes=68
   43492400 wire B.0 ctrl type=nak class=bulk seq=8 ack_e=0 ack_b=8 flags=0 end=fcs
   43878400 assert waiting_for_last A.1 transmit MAC waited for a last word
   43940400 wire A.1 data class=bulk seq=4 len=300 ... frag=whole end=stomp bytes=16

Rounds 0 to 3 and 12 and 13 straddle that window, with the broadcast at A.4
before the NAK (sent, then replayed with the unicast frame) and after the
replay. ``tb_sw_flood_timeout`` aims the same grant at a replay timeout. A
single timer takes 64 us, so the four links of card A take one round
together, their frames 60 ns apart. A calibration run with one link, one
round each 75 us, lost the broadcast only with the timer running out 0.5 us
after it started, not at 0.2, 0.8 or 1.1 us.

Findings
~~~~~~~~

The cases above show four disagreements between the RTL and the
specification, a wait that the specification leaves open, and the switch
path's known latency shortfall.

* A flood copy is lost when another output of the same read is slower.
  *Crossbar* reads a flood frame once for all free owed outputs, paced by
  the slowest of them, and each replay engine takes the words of a new frame
  only while its 8-word transmit FIFO has room (``fab_ready`` in the NEWF
  state of ``replay_class``). An output that is paused, or that an express
  frame preempts, therefore stops the read after eight words, and the other
  outputs, which started their copies cut through, run dry where no legal cut
  exists. They close their copies with the stomp code (``stall_stomps``,
  ``waiting_for_last``), and since the requeue is not built no good copy
  follows. This breaks the specification's rule that a stomp is always
  followed by a good copy and the fix of review finding R5 (no output waits
  for another). Cases: ``tb_sw_flood_busy``, ``tb_sw_r5_paused_broadcast``.
* The replay timer counts a frame that has not been sent yet. Express frames
  from two inputs keep A.2 busy for 80 us in ``tb_sw_bulk_starved``, so its
  first bulk frame waits in the ring past the 64 us replay timeout. The
  rewind to ``tx_acked`` (0) that the expiry sets is carried out after that
  frame has gone out and been acked, and A.2 sends bulk sequence 0 a second
  time (trace line 485, rule ``replay``). The specification's timer rule
  (it runs while the class has unacked frames) allows the expiry, but not a
  replay of a frame that the peer has acked. ``tb_sw_r6_stall_waiting``
  shows the same after its 123 us stall.
* The stall stomp of review finding R6 does not serve the waiting frame
  sooner. In ``tb_sw_r6_stall_waiting`` at ``4350c0e`` A.3 stomps A.0's
  bulk frame at 22.2 us, 16 us into the stall, and sends its good copy as
  bulk frame 1 from 129.7 us, once the rest has arrived. The crossbar keeps
  A.3 bound to A.0 until that last word, so A.1's first frame still waits
  until 141.8 us. Before the stomp was built it went out at 129.9 us, right
  behind A.0's frame. The case judges only the stomp and the loss, so it
  passes.
* A bulk frame that its input link preempts can run dry at a switch output.
  In ``tb_sw_drift_preempt`` B.0 sends bulk frame seq 16 to A.4 as a 60-byte
  first fragment, an express frame and a 238-byte last fragment. A.1 starts
  its copy with the first fragment in hand, sends it whole, waits for the
  last word and closes it with the stomp code, and no good copy follows.
  The same traffic at fixed clocks lost nothing, so the clocks decide whether
  the output overtakes its input.
* A frame waits behind the frame ahead of it in its ingress queue when that
  frame's output is held by another input's express frames. In
  ``tb_sw_drift_preempt`` frames from A.1 to B.5 wait at B.0 up to 1,555 ns
  behind frames from A.0 to B.4 that B.5's express frames preempt at B.4.
  The bench does not excuse this wait and the specification does not say
  whether the latency limit covers it. The same happens at fixed clocks.
* ``tb_sw_r7_lookup_contention`` reaches all eight inputs at the table within
  four cycles. On the RTL of ``f9c2a80`` A.6 to A.2 and A.7 to A.3 took
  606 ns in its first sub-case, behind a standalone ACK that finished just
  before their header reached the transmit MAC. With the early cut of
  *Switch cut-through path* the worst is 558.0 ns, which leaves 42 ns, and
  ``tb_sw_drift`` shows the same figure under drifting clocks.

Limits
~~~~~~

* A flood copy that meets a busy output is lost (``tb_sw_flood_busy``), so
  the learning cases let every flood run alone on its card.
* The endpoint's own order check (``deliver_order``) takes a gap in the
  indices of one flow at one endpoint for a loss. With learning, a flood copy
  reaches an endpoint that is not the destination only while the address is
  unknown, so a flow that is flooded, then learned, then flooded again
  leaves such a gap at every other endpoint, and the same holds at a
  destination that a station leaves and comes back to. The cases are built
  to avoid both, and the checker's rules ``order`` and ``once`` judge order
  and loss in their place.
* The race windows of the checker are about 1 us wide, so the learning cases
  space the frames to a station about 2 us apart. Across the three learning
  cases four frames fell into a window and were allowed either way.
* Switch stimuli may hold no reset or stopped clock, because the checker
  refuses them (a switch drops frames for a port in resync).
* The R5 comparison of throughput with and without the broadcast is read
  from the printed output lines, not judged by a rule.
* ``tb_sw_r8_cross_input`` runs 250 us, far short of the 1.5 ms in which
  the review expects A.1's queue to reach PAUSE, so it shows the shortfall
  only as the output's busy line and the growing delay of its frames.
* Disabling a port is checked only for its output. ``PORT_CTRL`` bit 0
  reaches the fabric as ``out_blocked`` and nothing else, so a disabled port
  still takes data frames in, and no case sends into one.

Reference model tests
---------------------

``make test-model`` runs the pytest tests in ``tests/model/`` against the
reference model. They are written from the specification and the
interface, never from the model's code, and read the model only through its
public functions and its trace. Besides the formats (CRCs, tags, mPackets)
and the checker, they hold these link rules.

.. list-table:: Link rules in the model tests
   :header-rows: 1
   :widths: 44 56

   * - Rule
     - Test and case
   * - a port in resync takes no data frame and asks for no NAK
     - ``test_resync_port_takes_no_data_frame``, ``test_resync_port_asks_for_no_nak`` on ``modeltest_clock_stop_busy``: A.4 frames that reach B.0 in resync are not acked and are sent again later
   * - a port in resync sends no data frame
     - ``test_resync_port_sends_no_data_frame``
   * - acks outside [``tx_acked``, ``tx_next``] are ignored
     - ``test_acks_never_fall_back`` on every case (normal operation), ``test_stale_acks_after_a_reset_are_ignored`` on ``model_stale_ack_in_resync``
   * - no data frame starts while a NAK or INIT is asked for
     - ``test_init_answer_goes_out_before_data``, ``test_nak_goes_out_before_data``, both allowing 500 ns for a frame already taken on
   * - INIT carries the acked numbers
     - ``test_clock_stop_loses_no_acked_state``: the INIT of B.0 never acks the frame that the stopped clock cut
   * - the bridge holds frames for a port in resync
     - ``test_bridge_loses_no_frame_for_a_port_in_resync``, ``test_bridge_holds_frames_offered_during_resync``, and the delivery test now runs on the busy clock-stop case too

The resync window of B.0 is taken from its own INIT lines (first to last
INIT with ``resync`` after the stop), and arrival times use one way of the
specification's wire and PHY delay (125 byte times).

Stand-in harness
----------------

Until the cards are complete, ``tb_harness`` joins endpoint A.*n* to endpoint
B.(*n* + 4) through the two wire models that would sit between A.(*n* + 4)
and B.*n*, so flip and clock-stop statements keep their port names. The A
endpoints preempt their own bulk frames and the B endpoints do not. The
monitors of both wire models write ``wire`` lines, and the trace is checked
like a card trace. One rule of the checker cannot hold here: a frame flipped
after its tag is admitted is never stomped downstream, because no card lies
between the two endpoints. ``run_tb.py`` waives violations of the checker's
``stomp`` rule for harness runs only and prints how many it waived.

.. list-table:: Stand-in cases
   :header-rows: 1
   :widths: 22 54 24

   * - Case
     - What it exercises
     - Status
   * - ``tb_harness_basic``
     - both classes both ways on four pairs, ppm errors up to 100, our own preemption
     - passes
   * - ``tb_harness_flips``
     - a flip in every tag and frame field, and in control frames, with recovery by NAK and replay
     - passes (5 ``stomp`` violations waived)
   * - ``tb_harness_stall``
     - PAUSE from an endpoint, a stopped receive clock with its resync, a corrupted INIT
     - passes

The same stage runs ``tb_harness_flips`` with ``+plant_replay_late``, which
makes every endpoint replay start one frame after the named one, and passes
only if the bench's own checks catch it.

Planted faults
--------------

Every bench check is shown failing by a fault planted behind a plusarg,
never in the RTL. ``test-tb-harness`` and ``test-tb-plants`` run each plant
with ``--expect-assert NAME``, which passes only when that assertion fired
and the simulation did not crash. The lists are ``TB_HARNESS_PLANTS`` and
``TB_CARD_PLANTS`` in ``mk/tb.mk``, and ``runs/tb/checks.md`` records the
message that each one printed. The transmit checks of the harness are
planted on endpoint outputs, which the same monitor decodes. A plant may
carry more than one plusarg (``plant_phy_held+link_up_limit_us=200``), and
``+stop_us=N`` ends a planted run *N* us after time zero when only its start
matters. ``link_up`` is planted by leaving card A's PHYs in reset with the
limits cut to 200 and 300 us, ``reset_hook`` by not forcing the reset
requests or the registers of a ``config`` reset, and ``epoch_kept`` by
forcing port A.4 one epoch on at the end of each core reset.

Limits
------

* The bench does not run under Icarus Verilog 13. It relies on package
  variables, queues, associative arrays and strings, and Icarus rejects
  assignments to package-scoped arrays. The four-state run after reset needs
  only clocks, the host model and checks for unknown outputs, so it is better
  served by a small bench of its own.
* The switch cases' limits are listed at the end of Switch image.
* The ``config`` reset is a model of configuration, not configuration. Only
  the registers that have a configuration value and no reset (``epoch`` and
  ``lost``) are set back. Block RAM contents, such as the rings and the
  sequence tables, keep what they held, the card's pins stay driven at
  their reset levels instead of floating, and the host's USB FIFO stays
  connected.
* Resume offsets count cuts of the latest copy of each frame only, and they
  are required only in ``tb_r1_short_resume``. Other cases print theirs.
* The trace records no PAUSE quanta and no INIT echo, so the checker cannot
  judge them from the trace. The endpoints check what they receive.
* Whether a control frame was cut only because a data frame became ready after
  it started is not visible at the pins, so only the second half of that rule
  (no NAK or INIT cut twice) is checked.
* The NAK side of the rule that no data frame starts while a NAK or INIT is
  asked for is not checked by the bench. It needs the time at which a card
  decided to NAK, which the pins do not show. The reference model tests check
  it on the model.

Test plan
=========

The two-card testbench runs two instances of ``mbeya_top`` (cards ``A`` and
``B``) with the topology of *Interfaces of the mbeya-llr fabric card*, section
"Test files". Port *n* + 4 of card A is joined to port *n* of card B through
wire models, and an endpoint model sits on each of A.0 to A.3 and B.4 to B.7.
Each card has its own host model on the USB FIFO pins. A case is one ``.stim``
file in ``tests/cases/``. The bench writes one ``.trace`` file per case, and
the case passes when the bench raised no assertion, every frame that an
endpoint sent was delivered once with the right bytes, and the rule checker
(``tools/llr_check.py``) finds no violation.

The bench is written in SystemVerilog for Verilator 5.046 (``--binary
--timing``). All of its code is in ``tb/top/``.

Running a case
--------------

``tools/run_tb.py CASE.stim`` builds the bench once into ``build/tb/``,
converts the stimulus with ``tools/stim2cmd.py`` into a command file of plain
integers, runs the simulation under a wall-clock limit, and checks the trace.
``--top harness`` runs the back-to-back stand-in described below instead of
the cards.

.. list-table:: Make targets
   :header-rows: 1
   :widths: 24 76

   * - Target
     - What it runs
   * - ``test-tb``
     - every ``tests/cases/tb_*.stim`` except ``tb_harness_*`` on the two cards, 240 s wall-clock limit per case, ``TB_JOBS`` (12) cases at a time on one build
   * - ``test-tb-harness``
     - every ``tests/cases/tb_harness_*.stim`` on the stand-in, then ``tb_harness_flips`` with the planted replay fault, which must be caught, then the harness plants below
   * - ``test-tb-plants``
     - the planted faults of the cards below, each on the binary that ``test-tb`` built, each passing only when its own assertion fires

A stage fails when any case fails, when a trace is missing or does not end
with its ``end`` line, when a simulation crashes or runs past its limit, when
the checker is missing or exits non-zero, and when no case is found.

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
* It starts in resync with ``lost`` set and no peer epoch recorded, sends
  INIT at once and every 16 us, answers every INIT that has ``resync`` set,
  and follows the INIT rules of the specification's Resync section. Its INIT
  carries its ``acked`` numbers. A receive clock without edges for 512 ns also
  starts a resync. The epoch moves only on entry from normal operation, or on
  a reset while ``lost`` is still clear.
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

A standalone control frame that a data frame cuts short is legal. Cut after
its tag it is written as ``end=cut``, and cut inside its tag it writes
nothing. A NAK or INIT cut twice in a row by one port raises
``ctrl_cut_twice``, because the second attempt must go out whole. A cut
inside the tag cannot be judged, since its type is unknown.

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
   * - ``rx0`` to ``rx7``
     - ``PORT_CTRL`` of the port is written with bit 1 set, and back to 0x1 at the end

For every reset a read of ``ID`` is queued 1 us before the reset ends, so
that the card takes it in its first cycles after the reset. The answer must
be 0x4D4C4C52 within 200 us. The read lands within a few cycles of the
release, not in a cycle that the bench chooses, because the host path
crosses clock domains. A core reset returns ``PHY_RESET`` to 0xFF and so holds
every PHY of that card in reset, as the interface says. After a core or PLL
reset the host model therefore writes ``PHY_RESET`` to 0 again, as host
software must.

A core or PLL reset resets the link state of every port of that card. A frame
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
     - the links come up within 3 ms, and by the end every endpoint is out of resync with all its frames sent and acked
   * - ``flip_missed``
     - wire model
     - every flip statement found its byte
   * - ``latency_600``
     - monitors
     - see Latency above
   * - ``waiting_for_last``
     - watcher bound to ``tx_path``
     - ``waiting_for_last`` is never high outside reset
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
   * - ``tb_flip_fields``
     - one flip each in tag type, class, seq, length, acks, tag CRC, DA, payload and FCS on A.4, and in two control frames from B.0
     - a dropped tag is recovered by NAK or timer, a failed FCS is stomped downstream and replayed
     - passes
   * - ``tb_flip_mcrc``
     - a flip in the mCRC of a first fragment on A.4
     - a failed fragment fails its frame, which is replayed
     - passes
   * - ``tb_reset_core``, ``tb_reset_pll``
     - the core domain, or the PLL lock, of card A lost for 20 us in mid-traffic, with a read of ``ID`` as it ends
     - the read answer, no loss outside what the checker allows for a reset, links back up
     - fails, see below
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
     - short resumed fragments, see below
     - Clause 99 sizes at every transmitter, no loss
     - passes
   * - ``tb_r2_pause_worst``, ``tb_r2_pause_corrupt``
     - B.0's bulk queue crosses its threshold while B.0 sends 1,522-byte express frames, once with the first PAUSE from B.0 corrupted
     - no loss with the PAUSE late or lost
     - passes
   * - ``tb_r3_express_backpressure``
     - heavy express and bulk traffic into a paused output
     - the express queue raises PAUSE, nothing lost
     - passes
   * - ``tb_r4_resync_causes``
     - resync by a stopped receive clock (pair 0), by four replay timeouts (pair 1) and by a core reset of card B (pair 2), with the first INIT after the first two causes corrupted
     - every resync ends and nothing is lost
     - fails, see below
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

The three failing cases have no bench assertion and lose nothing that the
bench does not excuse. The checker fails them, and its lines are of three
kinds.

* Lines that the specification allows and the checker does not yet accept,
  all around a core or PLL reset: an mPacket cut by the reset itself
  (``end=bad`` on a port of the reset card), INIT acks in the old numbering
  while the peer is in resync, acks that fall back to zero after an INIT with
  ``lost``, and a NAK for a frame that the reset card no longer holds.
* Frames that the cards send in the wrong order after renumbering. In
  ``tb_reset_core`` and ``tb_reset_pll`` B.2 answers the INIT with ``lost``
  from A.6 at 93.6 us and then starts bulk seq 1 before the replay of seq 0
  (A.6 NAKs 0 at 94.2 us, and 0 follows at 98.2 us). The rewind to the INIT's
  ack numbers must come before any new frame. This is an open RTL fault.
* A frame cut by a stopped clock. In ``tb_r4_resync_causes`` the clock into
  B.0 stops at 30 us inside bulk seq 9 from A.4. B.4, which forwards that frame
  cut through, closes it after 80 bytes with a code that is neither a good
  FCS nor the stomp code (``end=bad``), where the specification asks for a
  stomp. This is an open RTL fault. The replay of seq 9 by B.4 that follows is
  stomped as it must be, and the checker's complaint about it comes from the
  endpoint's NAK, which the trace does not show.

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

Short resumed fragment
~~~~~~~~~~~~~~~~~~~~~~

The review case needs an express burst at a card output that cuts a bulk
frame shortly before its upstream link cuts the same frame. Our endpoints
never preempt, and in the bridge an output gets express frames only from the
link that carries the bulk frame, so card A has to do the upstream
preemption. Card A preempts at A.4 only while A.4 runs behind its input,
because an express frame from A.0 otherwise arrives after the bulk frame has
left. ``tb_r1_short_resume`` therefore flips a payload byte of every 35th bulk
frame on A.4. B.0 fails each one, B.4 stomps it and A.4 replays from it, so
A.4 falls a replay behind A.0 each time. While A.4 catches up, the 64 to
72-byte express frames that A.0 sends between its random-length bulk frames
preempt queued bulk frames at A.4 at points that move from frame to frame.
Card B receives each preempted frame cut through. Its own output meets the
express frame at some offset before or after the upstream cut, set by the
random lengths and by B's cut-through latency, and must then resume with the
60-byte buffering rule. The case covers the offsets statistically, not one by
one. The achieved offsets can be read from the trace (the ``bytes`` of the
first fragments at A.4 and B.4 of the same frame), and whether all of 0 to
120 bytes are reached is still to be measured on the cards.

Run time
~~~~~~~~

From an empty build folder ``test-tb`` takes 3 min 1 s on the 15-core build
machine: 66 s to build the cards and the 17 cases side by side, of which
``tb_drift_ppm`` is the longest at 73 s. One case alone runs at about 10 to
20 us of simulated time per second.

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
planted on endpoint outputs, which the same monitor decodes. ``link_up`` on
the cards and ``reset_hook`` have not been seen to fail, the first because a
run whose links never come up simulates 3 ms, the second because it fires
only in a build that no make target produces.

Limits
------

* The bench does not run under Icarus Verilog 13. It relies on package
  variables, queues, associative arrays and strings, and Icarus rejects
  assignments to package-scoped arrays. The four-state run after reset needs
  only clocks, the host model and checks for unknown outputs, so it is better
  served by a small bench of its own.
* The review cases that need the switch image (R3 three-input burst, R5, the
  waiting-frame half of R6, R8 cross-input, S3) are not written.
* The trace records no PAUSE quanta and no INIT echo, so the checker cannot
  judge them from the trace. The endpoints check what they receive.
* Whether a control frame was cut only because a data frame became ready after
  it started is not visible at the pins, so only the second half of that rule
  (no NAK or INIT cut twice) is checked.
* The NAK side of the rule that no data frame starts while a NAK or INIT is
  asked for is not checked by the bench. It needs the time at which a card
  decided to NAK, which the pins do not show. The reference model tests check
  it on the model.

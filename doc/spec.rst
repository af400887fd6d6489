Specification of the mbeya-llr fabric card
==========================================

The card joins up to eight compute boards over copper gigabit links. Every
link runs our link-level retry (LLR) protocol, so a frame that is corrupted
on a wire is replayed by the card that sent it, within microseconds and
without any software retry. Frames are forwarded cut-through, and express
frames preempt bulk frames with IEEE 802.3 Clause 99 fragments.

Two images come from one Verilog source, chosen by the top-level parameter
``IMAGE``. The switch image forwards between any two ports through a crossbar
and a 4K-entry address table. The bridge image pairs left port *n* with right
port *n* + 4 and has neither. Both run on the LFE5U-85F in the CABGA381
package, speed grade 7, and are built with Yosys, nextpnr-ecp5 and ecppack.
Formats, pins and registers are defined in *Interfaces of the mbeya-llr
fabric card*. This document gives the rules and the numbers behind them.

Units
-----

.. list-table:: Units per image
   :header-rows: 1
   :widths: 34 10 10 46

   * - Unit
     - Switch
     - Bridge
     - Clock
   * - 1 RGMII I/O and receive crossing
     - 8
     - 8
     - ``rx_clk[n]``, ``tx_clk``, ``tx90_clk``, ``core_clk``
   * - 2 Cut-through MAC (receive and transmit)
     - 8
     - 8
     - ``core_clk``
   * - 3 Preemption: ingress queues and transmit merge
     - 8
     - 8
     - ``core_clk``
   * - 4 Replay engine
     - 8
     - 8
     - ``core_clk``
   * - 5 Crossbar and output arbitration
     - 1
     - 0
     - ``core_clk``
   * - 6 Address lookup and learning
     - 1
     - 0
     - ``core_clk``
   * - 7 Host bridge, registers, MDIO
     - 1
     - 1
     - ``host_clk``, ``core_clk``

Units 1 and 7 and the clock and reset logic form the shell. The shell is the
same logic in both images and is placed in the same fixed regions, so its I/O
timing and clock crossings are bounded once.

Frame path
----------

A received frame is packed into 32-bit words in its receive clock domain,
aligned so that the first byte after the SMD starts a word, and written into
the receive FIFO (512 x 36). The core reads the FIFO at 62.5 MHz, twice the
word rate of the line, so the FIFO normally holds one or two words.

The receive MAC checks the tag CRC as soon as the tag is in. The replay
engine then checks the sequence number and the room in the frame's ingress
queue, and tells the queues to store or drop the frame two cycles later. A
frame that is dropped here is never forwarded. The receive MAC rebuilds each
bulk frame from its fragments, checks the mCRC of every fragment and the FCS
of the whole frame, and holds the last word of each frame until the FCS
verdict is known, so the verdict travels in band on that word.

Each class has its own ingress queue. A frame is readable from its queue as
soon as its header word has been stored, so an idle output takes it cut
through, a few cycles behind the receiver. In the bridge image the partner
port's replay engine reads the queues through two register slices per class
that carry the stream across the die. In the switch image the crossbar
reads them, after the address lookup.

A reset of a port's link state empties its ingress queues in one cycle,
possibly in the middle of a frame that an output is already reading. That
copy must not run on into the next frame, so the fabric closes it with a
last word marked ``bad``, and the output's replay engine stomps it. In the
bridge the first slice is emptied with the queue. The fabric notes whether
a frame is open by watching the words that enter the second slice, and on a
flush it puts the close in behind them and holds back the next frame until
the close has been taken. The crossbar does the same per copy (*Crossbar*,
*Where requests meet*).

The replay engine of the output takes a frame only when the ring region of
its class has room for the whole frame. It gives the frame the next sequence
number of its class, writes it into the ring and passes it on to the
transmit merge. The merge interleaves the two classes and cuts bulk frames
into fragments. The transmit MAC adds preamble, SMD, tag, mCRC or FCS and the
gap, and inserts the control frames.

Link protocol
-------------

Sequence numbers
~~~~~~~~~~~~~~~~

Each direction of a link has two independent sequence spaces of 12 bits, one
per class, counted modulo 4096. The transmitter gives each new data frame
the next number of its class when the frame starts. A replayed frame keeps
its number. At most 128 frames of a class are unacknowledged at any time
(the ring region holds no more, see `Sizes`_), which is far less than half
the sequence space, so a receiver can always tell a number ahead of the one
it expects from one behind it: with *d* = (*seq* - *expected*) mod 4096, the
frame is ahead for 1 <= *d* < 2048 and a duplicate for *d* >= 2048.

Receive rules
~~~~~~~~~~~~~

The receiver keeps, per class, ``expected`` (the number it will accept next)
and ``acked`` (the number after the last frame whose FCS has passed). Both
are zero after a link-state reset.

A data frame whose tag passes its CRC is handled at its tag:

1. Its acks are applied to the local transmitter at once. An ack is applied
   only when it lies in [``tx_acked``, ``tx_next``] of its class, and any
   other ack is ignored.
2. If its number is ``expected`` and its ingress queue has room for the whole
   frame, it is admitted and ``expected`` moves on by one.
3. If its number is ``expected`` but the queue lacks room, it is refused. It
   is dropped, ``expected`` stays, and a NAK with ``noroom`` set is asked for.
4. If its number is ahead, it is dropped, and a NAK for ``expected`` is asked
   for unless one is already outstanding for that class.
5. If its number is behind, it is a duplicate from a replay and is dropped
   silently.

A port in resync takes only step 1. It drops every data frame and asks for no
NAK, because after a reset of either end a frame numbered before that reset
could otherwise be taken as a new one and delivered twice. For the same
reason an ack outside the window is normal in resync, where tags numbered
before our own reset still arrive, while in normal operation it never
occurs.

At the end of an admitted frame:

* a good FCS moves ``acked`` up to the frame's number plus one;
* a stomp code does the same, and the frame's copy that was forwarded is
  stomped in turn, because its good copy will come from the link on which it
  was corrupted;
* any other failure (bad FCS, bad mCRC, abort, broken fragment sequence)
  moves ``expected`` back to the frame's number and asks for a NAK for it.

A frame whose tag came before a reset of the receiver's own link state or
before an INIT with ``lost`` moves no number at its end. It is dropped with
the queue after the reset, and forwarded after the INIT.

A frame whose tag fails its CRC, whose type is unknown, or whose class
disagrees with its SMD is dropped and counted. Its loss shows up as a gap at
the next frame of its class, or through the sender's replay timer.

Control frames (ACK, NAK, INIT, PAUSE) are acted on only when both the tag
CRC and the FCS pass, and only after the whole frame is in. Their acks are
applied as in step 1, PAUSE included. A control frame
cut short by its sender (see `Control frames`_) after its SMD went out fails
one of the two checks and is counted as a runt, not as an error.

NAK and replay
~~~~~~~~~~~~~~

A NAK names a class and a number *n*: the receiver has everything of that
class before *n* and wants *n* and everything after it. It also acks both
classes like any tag. The sender, on an accepted NAK:

1. applies the acks;
2. ignores the NAK if *n* is outside [``tx_acked``, ``tx_next``] of that class,
   because it then refers to frames already freed or never sent;
3. otherwise lets the frame of that class in progress finish, and then sends
   *n* and every later frame of the class again from its ring (go-back-N),
   before any new frame of the class.

A frame that waits at the output and has not started is not in progress.
It is dropped there and goes out in the replay under the number it already
has.

A frame that was sent with the stomp code keeps that mark in the ring and is
stomped again on every replay, because its data are not the good copy.

The receiver repeats a NAK when the frame it names has not arrived within
the NAK timeout. A NAK that is still waiting to go out is dropped when the
frame it names arrives. A NAK with ``noroom`` is repeated while the queue still
lacks room for that frame, also at the NAK timeout.

The sender's replay timer runs per class while that class has unacked
frames and the transmitter is not paused. It restarts whenever its
``tx_acked`` moves, and it stays at zero while the class still has a frame
on its way to the line (in its output buffer or being taken from the
fabric). The bulk timer also stays at zero while the express class has
one, because express frames can hold a preempted bulk frame back. The
timeout therefore counts from the end of the last frame sent (for bulk, to
within the gap before a continuation fragment), and it does not run out
while a frame still waits for the line. On expiry the class rewinds
to ``tx_acked`` as if NAKed. A timeout rewind that has not started when an
ack moves ``tx_acked`` is dropped, and no rewind starts from a number that an
ack already received has passed. A run of replay timeouts without ack
progress starts a resync, unless a NAK with ``noroom`` for that class arrived
since the previous expiry. Refusal for room is ordinary flow control, and a
link whose peer is paused by its own neighbor must not be torn down for it.

.. list-table:: Protocol timers
   :header-rows: 1
   :widths: 40 20 40

   * - Timer
     - Value
     - Reason
   * - NAK timeout
     - 32 us
     - longer than the worst replay turnaround, 14 us
   * - replay timeout
     - 64 us
     - longer than the worst ack turnaround, 27 us
   * - replay timeouts that start a resync
     - 4 in a row
     - 256 us without progress
   * - INIT period in resync
     - 16 us
     -
   * - receive clock lost
     - no edge for 512 ns
     - detected within the required 1 us
   * - PAUSE repeat while above threshold
     - 64 us
     - half the quanta sent
   * - PAUSE quanta sent
     - 256 (131 us)
     -

The worst ack turnaround is our longest frame (1,550 byte times with its gap),
the peer's longest frame, which must end before its next tag can carry the
ack (1,550), and the PHY and wire delays both ways (about 250): 3,350 byte
times, or 27 us at 8 ns per byte. The worst replay turnaround is the peer's
express frame in progress, which cannot be preempted (1,550), plus the
delays (250), or 14.4 us.

Control frames
~~~~~~~~~~~~~~

ACK, NAK and INIT are 20 bytes on the wire: preamble, SMD-E, tag and FCS, 32
byte times with the gap. They are never sequenced and never paused. The
transmit MAC picks what to send next in this order:

1. a NAK or INIT that is asked for, which preempts a bulk frame at its next
   legal point and otherwise waits for the current frame;
2. PAUSE, when the ingress queues ask for it, at the next frame boundary;
3. data frames, express before bulk;
4. a standalone ACK, only on an idle transmitter and only while acks or a
   resume are owed (see `PAUSE`_).

No data frame starts while an INIT is asked for, or a NAK that was already
cut once (see below). This matters most for
the answer to an INIT that rewinds the transmitter. The answer must reach the
peer ahead of the replayed frames, because the peer drops data frames until
that answer lets it leave resync. Otherwise the replay is lost and only the
replay timer recovers it, which can take the port itself into resync.

A standalone control frame starts whenever the transmitter is idle. When a
data frame becomes ready while one is in progress, the control frame is cut
short at its next transmit slot (every 32 ns) and the data frame starts
after the 12-byte gap. A cut can come before the SMD, and the receiver then
sees a preamble alone and counts nothing. A control frame is cut only if no data frame was
ready when it started. An INIT is never cut, because the rule above puts it
ahead of every data frame. A cut NAK stays asked for and is sent whole the
next time, ahead of the next data frame, so that back-to-back data frames
cannot starve it. This bounds the wait of a data frame at an idle output to
the gap and the slot, and no control frame ever waits for the forwarding
decisions of the card's inputs, so a healthy port can always return acks
even when every input of the card is busy.

In the switch image a ``frame_coming`` pulse is raised for an output when a
table result that names it reaches an empty result queue (not for a
disabled output or one in resync). It cuts a standalone ACK or NAK at the
next slot, and no ACK or NAK starts for 16 cycles after it, so the gap runs
while the frame crosses the crossbar and the replay engine. A pulse while
the output is paused is ignored, and a cut by the pulse alone does not
count as the NAK's one cut. The bridge has no pulse.

Acks ride in every tag, PAUSE and INIT included. Acks are owed when
``acked`` of either class differs from the value in the last tag sent
(except after a reset of the link state, as the Resync rules state), and
again after a duplicate data frame arrives in normal operation, because a
duplicate means that the peer timed out and our last ack may have been lost
on an otherwise idle link. Sending a PAUSE clears the acks owed as any other
frame does, so its receiver must apply them. The resume bit rides in every
tag but a PAUSE tag in the same way.

PAUSE
~~~~~

A port sends PAUSE, as an express frame, when either of its ingress queues
holds more than its threshold, with 256 quanta, and repeats it every 64 us
while a queue stays above. A received PAUSE stops new data frames of both
classes, replays included, for the quanta given. A fragment of a bulk frame
that is already open may still be finished, because the frame is in
progress.

The pause is ended early by the ``resume`` bit of the tag, not by a second
PAUSE. Each port has a PAUSE state, which turns on when a queue crosses its
threshold and off when both queues have fallen below the resume level. A
port sets ``resume`` in every tag it sends while its state is off, and never
in a PAUSE tag. Note that the bit is therefore also set while a queue climbs
from the resume level towards its threshold, before the state has turned on.
Such a tag ends nothing, because no PAUSE of ours is then in effect.

A receiver that takes a tag with a good tag CRC and ``resume`` set ends any
pause in effect at once. It acts on the bit in tag order, where it takes the
tag's acks: a data frame at its tag, a control frame once its FCS has
passed. The bit of a PAUSE tag is ignored, and a PAUSE with zero quanta still
ends a pause, as IEEE 802.3 Annex 31B defines it.

When the state turns off after a PAUSE was sent, a resume is owed until a
tag with the bit has gone out whole. Any data frame or control frame pays
it. An idle transmitter sends a standalone ACK for it under the rule for
standalone control frames, so the ACK is cut when a data frame becomes
ready, and a cut ACK leaves the resume owed. A PAUSE that was asked for but
had not started when the state turned off is dropped.

A port never sends PAUSE with zero quanta. A PAUSE frame takes 92 byte
times with its gap and cannot be cut, so one sent after the queues had
drained would hold a data frame arriving just behind it for up to 736 ns at
an output where no queue is above its threshold. The latency limit excuses a
standalone control frame in progress only because it is cut for the data
frame, and the resume ACK is cut like any other.

For example, B.0's bulk queue crosses 640 words while A.4 sends at line
rate. B.0 sends PAUSE with 256 quanta and ``resume`` clear, and A.4 stops
after its frame in progress. Once both queues of B.0 are below 512 words,
B.0's next frame carries ``resume``. When B.0 has no data frame to send, it
is an ACK of 32 byte times with its gap, and A.4 starts again as soon as
that ACK has passed its FCS.

A tag with ``resume`` that is corrupted on the wire is lost like any tag.
The peer then stays paused until the next tag with the bit arrives or its
quanta run out, 131 us at most.

Refusal for room is the backstop that keeps a lost or late PAUSE from losing
a frame.

The replay timer of a paused transmitter is held, and it runs again when the
pause ends. A pause can be refreshed every 64 us for as long as the peer's
queue stays full, and a running timer would count those 256 us as four
replay timeouts without progress and start a resync on a healthy link.

Resync
~~~~~~

A port is either in normal operation or in resync. It enters resync on any
of three causes:

* its receive clock stops (no edge for 512 ns);
* four replay timeouts in a row without ack progress and without a ``noroom``
  NAK in between;
* a reset of its own link state, by ``PORT_CTRL``, by a core reset or by
  configuration of the device.

On entry the port keeps every unacked frame in its ring and sends INIT with
``resync`` set at once and then every 16 us, counted from the entry, so the
first gap is shorter when the first INIT waited for a frame in progress. A reset of its own link state is the
exception. It empties the ring and the ingress queues, sets the receive
numbers to zero and sets the ``lost`` flag, which every INIT carries until
the port leaves resync. The ring is not renumbered and kept, because the peer
may already hold some of its frames with their acks still on the way and
would take them again under the new numbers.

Until that port's first INIT with ``lost`` has gone, its tags repeat the
acks of its last tag. The peer reads acks in the old numbering until it has
the INIT, and there the new zero numbers can ack frames that the port will
drop in resync. A frame or control frame already on the line at the reset
is completed with acks in the old numbering, a NAK asked for and not yet
started is dropped, and a replay under way ends with the ring.

A frame arriving when the receive clock stops is closed as failed, so its
outputs stomp it and release. A port in resync sends INIT frames, answers
and PAUSE, but no data frame, new or replayed. Its peer could not tell such
a frame from one numbered before the reset. A bulk frame that is open at
entry is still finished, in resync and, after a reset of the link state,
after the exchange.

Frames for a port in resync wait or are dropped according to the image.
In the bridge image they wait in the partner port's ingress queues, whose
PAUSE holds the sender, so nothing is lost and no other port is involved,
because each bridge input has only its partner as output. In the switch
image they are dropped at the crossbar and counted (``dropped_in_resync``),
because an input queue holds frames for every output and must not wait
behind one dead link. Those are the frames that the switch loses while a
link is down.

INIT exchange
^^^^^^^^^^^^^

Every INIT carries the sender's epoch, its echo (the last epoch it recorded
from the peer, or 0 when it has none), its ``acked`` numbers for both classes
in the ack fields as every tag does, ``lost`` as above, and ``resync`` while
the sender is in resync. Each port records the last nonzero epoch it received
from the peer. An INIT is new to its receiver when its epoch is 0, when the
receiver has no record, or when its epoch differs from the record.

On an accepted INIT, a port, in either state:

1. when ``lost`` is set and the INIT is new, first renumbers its unacked
   frames of each class from zero, sets its receive ``expected`` and
   ``acked`` to zero and drops any NAK it had asked for;
2. when the INIT is new, rewinds each class of its transmitter to the INIT's
   ack numbers, as for a NAK, and records the epoch unless it is 0;
3. when its own epoch is 0, sets it to the INIT's echo plus one (1 after 255
   or after an echo of 0) and asks for an INIT at once;
4. answers with an INIT of its own when the received INIT had ``resync`` set;
5. leaves resync when its own epoch was not 0 before this INIT and the echo
   equals it, and then rewinds each class to the INIT's ack numbers once
   more, even when the INIT was not new, because no data frame went out while
   it was in resync.

An INIT that is not new is not used to rewind again. Answers are sent on
every INIT with ``resync`` set, so a lost answer is made good by the next
periodic INIT. A port in resync whose INIT was lost repeats it. The exchange
ends only when each end has seen its own epoch echoed, which proves that the
peer has its current numbers.

Epochs
^^^^^^

The epoch is 8 bits wide, and the value 0 means that the port has no epoch
yet. The epoch register and the ``lost`` flag have no reset. Configuration
sets both to zero, and neither changes on a core reset except by the rules
below. ``lost`` is cleared only when the port leaves resync.

.. list-table:: Epoch steps
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Own epoch
   * - entry into resync from normal operation, any cause
     - steps by one
   * - reset of the link state in resync with ``lost`` clear
     - steps by one
   * - reset of the link state in resync with ``lost`` set (a second core reset, for example)
     - kept
   * - clock loss or replay timeouts in resync
     - kept
   * - any event while the epoch is 0
     - stays 0
   * - accepted INIT while the epoch is 0
     - echo plus one

A step runs from 255 to 1. A reset of our own link state also clears the
record of the peer's epoch, so that any epoch is new after it. A clock loss
keeps the record. A port in normal operation always has a nonzero epoch,
because it leaves resync only on an echo of a nonzero epoch.

Why the rules are safe
^^^^^^^^^^^^^^^^^^^^^^

Configuration leaves no trace of the epoch that the card used before, and a
peer whose receive clock kept running may still hold any nonzero value, 1
included. So a configured card starts at epoch 0, which no port ever records,
and its first INITs are new to every peer. The peer renumbers on them
(``lost`` is set), and its answer echoes the value it holds. The card takes
that value plus one, which differs from what the peer holds. The peer's
record cannot change before our next INIT arrives, because INITs with epoch
0 are never recorded. The first nonzero epoch that a configured card
presents is therefore never one that its peer already holds.

An INIT with epoch 0 renumbers its receiver every time it arrives, a
duplicate included. That is harmless. Until the configured card leaves
resync it takes no data frame, so its acks stay at zero and the peer's
``tx_acked`` has not moved since the previous renumbering, which then gives
every frame the number it already has. The rewind to zero sends again only
frames that the card in resync dropped. Wires do not reorder frames, and the
card sends no INIT with epoch 0 once it has a nonzero epoch, so no such INIT
can reach the peer after the card's first data frame. A card with epoch 0
never leaves resync, so neither a peer without a record (echo 0) nor a stale
echo can end its resync early.

A second reset of the link state while ``lost`` is set keeps the epoch.
Since the first reset the port has sent no data frame, taken none and
numbered none, so the state that the peer built from the first INIT still
fits the state after the second. A peer that recorded the epoch takes the
repeated INIT as a duplicate and answers it, and a peer that did not takes
it as new and renumbers. If a core reset cleared ``lost`` and stepped the
epoch, a core reset repeated while the link is down would step the epoch
each time, and after 255 of them it could present the epoch that the peer
still holds. The peer would then echo it without renumbering, and both ends
would leave resync with different numbers. With the steps in the table, the
epoch that the peer has recorded lags our own by at most two (one step on
entry from normal operation and one on a reset in resync without ``lost``),
so the 255 nonzero values can never wrap onto it.

Worked cases
^^^^^^^^^^^^

Card B is configured again in mid-traffic on the link A.4 to B.0. Before it,
both ports are in normal operation, A.4 has recorded B.0's epoch 1, and A.4
holds unacked frames 57 to 60. A.4's receive clock keeps running, so A.4
stays in normal operation.

.. list-table:: Configuration of card B
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Card B, port B.0
     - Card A, port A.4
   * - 1
     - epoch 0, ``lost``, sends INIT (epoch 0, echo 0, ``lost``, ``resync``, acks 0)
     -
   * - 2
     -
     - new (epoch 0): renumbers 57 to 60 as 0 to 3, rewinds to 0, keeps the record 1, answers (epoch 9, echo 1)
   * - 3
     - records 9, sets its epoch to 2, stays in resync, sends INIT (epoch 2, echo 9, ``lost``, ``resync``)
     - frames 0 to 3 go out and are dropped by B.0
   * - 4
     -
     - new (2 differs from 1): renumbers again with the same numbers, rewinds to 0, records 2, answers (epoch 9, echo 2)
   * - 5
     - echo 2 equals its epoch: leaves resync, rewinds to A.4's acks
     - sends frames 0 to 3 again, which B.0 now takes

Under the old rule B.0 stepped its configuration value to epoch 1 in step 1.
A.4 took that INIT as a duplicate, did not renumber, and its answer echoed 1,
so B.0 left resync expecting frame 0 while A.4 went on at 61.

Card B gets two core resets, the second before A.4's answer arrives. B.0 was
in normal operation at epoch 5, and A.4 had recorded 5.

.. list-table:: Two core resets of card B
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Card B, port B.0
     - Card A, port A.4
   * - 1
     - core reset from normal operation: epoch 6, ``lost``, sends INIT (6, ``lost``, ``resync``)
     -
   * - 2
     -
     - new: renumbers, records 6, answers (echo 6)
   * - 3
     - second core reset before the answer arrives: ``lost`` is still set, epoch stays 6, sends INIT (6, ``lost``, ``resync``)
     -
   * - 4
     - the first answer arrives: echo 6 equals its epoch, so it leaves resync
     - duplicate: no renumbering, answers (echo 6)

Step 4 is correct because B.0 numbered, sent and took nothing between the
two resets. Had A.4 not yet recorded 6 when the second INIT arrived, it
would have taken it as new and renumbered.

Losses
^^^^^^

Nothing is lost across a resync from clock loss or replay timeouts. Across a
reset of one port's link state, configuration included, the frames held in
that port's replay ring and ingress queues at the reset may be lost, and a
frame that the port had taken but not yet acked to its peer may be delivered
a second time, when the peer replays it under the new numbering. Nothing
else is lost or repeated, and order within a class is kept. The testbench
checker must allow exactly this around a reset.

.. include:: spec/link_model.rst

.. include:: spec/checker_switch.rst

Transmit merge and preemption
-----------------------------

The merge follows IEEE 802.3 Clause 99 with these choices of ours.

* An express frame preempts a bulk frame when at least 60 bytes of the
  current fragment, counted from the first byte after the SMD or frag count,
  have gone and at least 64 bytes of the frame remain. Both are known from
  the length in the tag.
* The split falls on a multiple of 4 bytes from the first tag byte. Upstream
  splits obey the same rule, so every fragment on every link is word aligned.
* A first fragment starts at once, cut through. A continuation fragment
  starts only when min(60 bytes, rest of the frame) is buffered in the
  merge's bulk buffer.
* When the bulk data of an open fragment run dry at a legal point, the merge
  closes the fragment there with an mCRC and continues with a new fragment
  under the buffering rule. The data run dry where the upstream link
  preempted the frame, which is a legal point because upstream cut there
  under the same rules. The merge also closes a fragment whose input has
  paused for 8 cycles or more once it takes a word at a legal point with at
  most one more word in its buffer, and it closes at the next legal point
  (see below).
* If the data of an open frame of either class run dry where no legal cut
  exists, the merge closes the frame at once with the stomp code and drops
  the rest of it as it arrives. It cannot wait there, because RGMII cannot
  hold a frame open without data. In the bridge image this happens only when
  the upstream copy failed (a receive clock that stopped inside the frame),
  and the upstream link replays it, so nothing is lost. A replay from our
  own ring never runs dry, because the ring gives each class at least the
  line rate while the other class reads it too (*Replay* under *Replay
  engine*). The close is counted in ``stall_stomps``.
* In the switch image a bulk frame can also stall behind an input that its
  neighbour preempts for a long express burst while another bulk frame waits
  for the output. When a new bulk frame has been offered no word for 1,000
  core cycles (16 us) and the crossbar holds a bulk header for the same
  output, the output closes the frame with the stomp code and queues its
  good copy again in its own ring under the next new sequence number of the
  class, ahead of any later frame of its flow. The stomped copy keeps its
  number and its stomp mark and is stomped again on every replay, so the
  receiver accepts its number and drops it, and takes the good copy next.
  Requeueing under the old number would make the good copy a duplicate that
  the receiver drops silently, and sending a later frame first would reorder
  the flow. The rule is checked in the link protocol model and built in the
  replay engine (*Stall stomp and requeue*), and the close is counted in
  ``stall_stomps``. The good copy can only go out once the rest of the frame
  has arrived, and the crossbar keeps the output bound to the stalled input
  until then, so the waiting frame is not served any sooner.

Why the first fragment can cut through: the upstream fragment of the same
frame carries at least 60 bytes, our tag has the same 8 bytes as theirs, and
so our first fragment can always be closed legally where the upstream one
ended.

Why an output that has caught up with its input closes its fragment: an
output that was busy when a bulk frame arrived sends it with a backlog, and
it does not run dry in an upstream gap that the backlog covers. A NAK cut
costs the upstream link 56 byte times (mCRC, gap, NAK, gap, and the
continuation's preamble, SMD-C and frag count). When the backlog is about
that size, the gap uses up all of it but a word or so, and the output then
sends each word about as it arrives. At the end of the frame the receive MAC
holds the last word for its FCS verdict, and a short last word is folded
into the CRC one byte a cycle, so the serializer runs empty before the FCS.
A fragment that cut through at an idle output holds the words that arrived
during its own preamble and tag, so it has more in hand than one word at its
legal points. The input pause tells an upstream cut from a source that is
merely paced at line rate. Closing and buffering 60 bytes again keeps the
output as far behind its input as a continuation always is.

.. include:: spec/replay_engine.rst

.. include:: spec/crossbar.rst

.. include:: spec/address_table.rst

Sizes
-----

.. list-table:: Per-port memories
   :header-rows: 1
   :widths: 30 14 56

   * - Memory
     - Block RAMs
     - Organization
   * - receive FIFO
     - 1
     - 512 x 36
   * - express ingress queue
     - 3
     - 1,536 x 32, 6 KB
   * - bulk ingress queue
     - 3
     - 1,536 x 32, 6 KB
   * - replay ring
     - 8
     - 2,048 x 72, 64 data bits with SECDED (72,64); express region 1,024 words (8 KB), bulk region 1,024 words (8 KB)
   * - sequence-to-address table
     - 1
     - 128 entries per class
   * - replay output buffer (switch image)
     - 2
     - 512 x 36 per class, behind 8 x 37 of LUT RAM; 519 stream words used

The ring region of a class must hold the unacked frames of that class at line
rate plus one NAK turnaround. Unacked bytes stay below 3,350 byte times (the
ack turnaround above), and a NAK adds the replay turnaround and the failed
frame, about 3,300 more, so 6.7 KB of 8 KB is used in the worst case. A
64-byte frame occupies 8 ring words (60 bytes from DA to payload, rounded up
to 64-bit words), so a region holds at most 128 frames.

In the switch image the output buffer of a class must take every word of a
frame that it has admitted, at the core rate, while its line stands still. A frame of 1,522
bytes is 381 stream words (header and 380 data words). A new frame is
admitted only when at most 136 words are buffered, and 136 + 381 = 517, so
even the longest frame fits behind what is left of the previous one. One
block RAM of 512 x 36 and the 8-word front hold 520 words, of which 519 are
used so that the block RAM is never written where it is read.

The express queue is as large as the bulk queue. With two inputs each
sending 1,522-byte express frames at line rate to two outputs in phase, the
input that loses arbitration must hold its waiting frame while its next one
arrives, about 3 KB, and PAUSE needs the same headroom for express as for
bulk.

PAUSE headroom. After a queue crosses its threshold the neighbor can still
send: the rest of our express frame in progress, which cannot be preempted
(1,550 byte times), our PAUSE (80 + 12), the PHY and wire delays both ways
(about 250), the neighbor's reaction (64) and its frame in progress (1,538).
That is 3,494 bytes. Each queue is 6,144 bytes, so the threshold is 2,560
bytes (640 words) and 3,584 bytes of headroom remain. The resume level is
2,048 bytes (512 words).

The receive FIFO is read at twice the rate at which it is written and never
waits for the core, so four words would do. It is a full block RAM because
the block is there anyway.

Port counters keep their low bits in flip-flops and the rest in one block
RAM per port, which a scanner visits one counter a cycle. A visit sees a
carry only if the low part moved by less than half its range since the last
visit. Visits of one counter are at most 42 cycles apart as long as the
host reads no more than 12 counters in that time, so the width of each low
part follows from the most events that its counter can take in 42 cycles.

.. list-table:: Low bits of the port counters
   :header-rows: 1
   :widths: 30 46 10 14

   * - Counters (k)
     - Most events in 42 cycles
     - Bound
     - Low bits
   * - 0, 2, 3, 4, 5, 6, 7, 13, 17, 24
     - one per received mPacket, and an mPacket takes at least two receive
       FIFO words, which are read at most one a cycle
     - 21
     - 6
   * - 8, 11, 12, 14, 15, 16, 23, 26
     - one per transmitted packet, and two packet starts are at least four
       sequencer slots apart (preamble, SMD and two gap slots)
     - 11
     - 6
   * - 18
     - a port leaves resync only through an INIT exchange
     - 2
     - 6
   * - 10, 19, 20, 21, 22, 28
     - up to 3 a cycle (both class bits, or the fabric)
     - 126
     - 8
   * - 1, 9, 25, 27 (bytes)
     - up to 2,047 a cycle
     - 85,974
     - 18

A 6-bit low part follows up to 31 events between two visits. In simulation
the counter block prints a ``port_counters assertion`` when one of its 6-bit
counters takes more than 31 events between two visits, or two in one cycle,
so every two-card run checks the bound.

Line rate
---------

A port sustains line rate when it receives and sends data frames back to
back with the 12-byte gap and no idle beyond it. A frame of *L* bytes (DA to
FCS) then takes *L* + 28 byte times on every link (preamble and SMD 8, tag 8,
gap 12), the same on the way in as on the way out. Standalone control
frames use only idle time, and piggybacked acks cost nothing.

Each preemption of a bulk frame costs its link 24 more byte times: the mCRC
(4), a gap (12), and the continuation's preamble, SMD-C and frag count (8).
An output offered 90% bulk of 1,522-byte frames from one input and 10%
express of 64-byte frames from another gets 135,870 express frames per
second (12.5 MB/s over 92 byte times each). About 90% of them find a bulk
frame in progress, so 122,300 preemptions a second cost 2.94 MB/s, or 2.35%
of the line, and the output needs 102.4% of its line. No design can carry
that, because the cost is 802.3 framing. Line rate is therefore required,
and shown, for traffic whose preemptions at an output mirror those on its
input, which includes every bridge pair and permutation traffic on the
switch. The rate tests also run the cross-input case and report what it
sustains.

Latency
-------

The limit of 600 ns runs from the first preamble nibble at an RX pin to the
first preamble nibble at a TX pin, with no data frame in progress at the
output and no queue above its PAUSE threshold. A standalone control frame in
progress is allowed, and costs at most the gap. The limit does not cover a
frame that waits behind an earlier frame of its own ingress queue, nor a
frame for an output whose ring region lacks room for a maximum frame.

.. list-table:: Bridge latency budget (ns)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bridge
   * - preamble and SMD
     - 64
   * - tag
     - 64
   * - IDDR and packer
     - 16
   * - receive FIFO and pointer synchronizer
     - 64
   * - tag, sequence and room check
     - 32
   * - ingress queue, first word
     - 32
   * - ring admission and transmit merge
     - 32
   * - transmit start, core to ``tx_clk``, ODDR
     - 48
   * - gap after a cut control frame
     - 96
   * - total
     - 448

The bridge figures were the target of its pipeline. The pipeline as built
has more registers than the target: the two register slices that carry each
stream across the die (32 ns), the register after the receive FIFO (16 ns)
and the receive MAC's cycle before the admission decision (16 ns). The
replay engine takes a header in its first offered cycle while its region
has 256 words free, and a cycle later below that. The measured figures are
in the README.

The first switch budget of the plan put the lookup and the crossbar where
the bridge has its ring admission and merge, and came to 608 ns. The switch
still passes every frame through the replay engine, so that budget was
short of a step. The budget of the switch as built, with every register
counted, is in *Switch cut-through path* below, together with the rework
that it needs.

.. include:: spec/switch_path.rst

Stomp margin
~~~~~~~~~~~~

The verdict on a frame's FCS reaches the core about 144 ns after the first
FCS nibble is at the RX pin (FCS bytes 32, packer 16, FIFO 64, check 32). The
transmit MAC needs the last data word, which carries it, about 48 ns before
the FCS leaves its TX pin, and up to 32 ns sooner when that word holds two
or three bytes, because the CRC folds a short last word one byte a cycle. A
frame has the same length on both links, so the transmitter needs the
verdict in time when the distance between the first RX nibble and the first
TX nibble of the frame is at least 224 ns. The
bridge's shortest distance is its cut-through latency, which is larger. The
testbench asserts that no transmitter ever waits for a last word.

Floorplan
---------

The shell sits in the same fixed regions in both images, set by the nextpnr
pre-place script ``flow/floorplan.py`` in tile coordinates. Cells that
nextpnr packs together (a LUT and the flop on its input, carry chains,
distributed RAM) are kept in one region or left free together, because a
packed group held to two regions has no legal place.

.. list-table:: Shell regions
   :header-rows: 1
   :widths: 24 24 52

   * - Region
     - Tiles (x0, y0, x1, y1)
     - Contents
   * - left strip
     - 1, 2, 8, 93
     - unit 1 of ports 0 to 3
   * - right strip
     - 118, 2, 125, 93
     - unit 1 of ports 4 to 7
   * - top right
     - 88, 1, 113, 23
     - host bridge except its register file, which drives every port and is left to the placer

Units 2 to 4 of ports 0 to 3 belong in the left half of the block RAM rows
and those of ports 4 to 7 in the right half, so that each NAK-to-rewind loop
stays on one side, and the bridge's register slices carry the partner
streams across the middle. The script does not constrain these core
regions yet. The clock and reset
synchronizers, the transmit reset relays and the host register file are
left free, so that the placer can put them near their loads.

.. include:: spec/error_rates.rst

.. include:: spec/clocks.rst

.. include:: spec/pins.rst

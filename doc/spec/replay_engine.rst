Replay engine
-------------

The replay engine sits between the fabric and the transmit merge of one port
and also watches the tags that the receive MAC reports. On the transmit side
it numbers every new frame, writes it into the ring of its class while
passing it on, and keeps it there until the peer acks it. A NAK or a replay
timeout rewinds the class, and the engine then reads the frames again from
the ring (go-back-N). On the receive side it decides at each tag whether the
frame is admitted, keeps the ack numbers and asks the transmit MAC for NAK
and INIT frames. All of it runs in ``core_clk`` at 62.5 MHz.

Ports
~~~~~

The engine has the replay engine's signals of *Interfaces of the mbeya-llr
fabric card*, section "Port signals", with the names given there, and these
additions.

.. list-table:: Additional ports of ``replay_engine``
   :header-rows: 1
   :widths: 34 8 58

   * - Signal
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - ``core_clk`` and its synchronous reset, active high
   * - ``fab_express_*``, ``fab_bulk_*``
     - in
     - fabric streams (``valid``, ``ready`` out, ``data``, ``first``, ``last``, ``bytes``, ``bad``)
   * - ``fab_express_room``, ``fab_bulk_room``
     - out
     - level, registered: the class would take a frame of maximum length now (see *Output buffer*)
   * - ``fab_bulk_waiting``
     - in
     - level from the crossbar: a bulk header at some queue head owes this output a copy (see *Stall stomp and requeue*)
   * - ``tx_express_*``, ``tx_bulk_*``
     - out
     - transmit streams with the transmit header word (``ready`` in)
   * - ``link_reset``
     - in
     - one-cycle pulse from ``PORT_CTRL`` bit 2
   * - ``rx_clock_alive``
     - in
     - level, low while the receive clock is stopped
   * - ``resync``, ``own_epoch[7:0]``, ``peer_epoch[7:0]``
     - out
     - status for ``STATUS`` and ``PORT_STATUS``
   * - ``inc_*``
     - out
     - counter increments, listed below

Counter increments are one-cycle pulses. Events that both classes can raise
in one cycle have one bit per class (bit 1 express, bit 0 bulk). The port
adds the two bits before the counter block, so every event counts one.

.. list-table:: Counter increments
   :header-rows: 1
   :widths: 30 10 60

   * - Output
     - Width
     - Raised for
   * - ``inc_tx_replayed``
     - 2
     - each replayed frame header that the transmit merge takes; a header dropped at the gate is not counted
   * - ``inc_replay_timeouts``
     - 2
     - each replay timer expiry
   * - ``inc_ecc_corrected``
     - 2
     - each ring word read with a single-bit error
   * - ``inc_ecc_uncorrectable``
     - 2
     - each ring word read with a double-bit error
   * - ``inc_dropped_in_resync``
     - 2
     - each fabric frame dropped because the port is in resync
   * - ``inc_resyncs``
     - 1
     - each entry into resync
   * - ``inc_naks_received``
     - 1
     - each NAK frame reported on ``rx_ctrl_valid``
   * - ``inc_rx_out_of_sequence``
     - 1
     - each data frame dropped for its number, ahead or behind
   * - ``inc_rx_refused``
     - 1
     - each data frame refused for room
   * - ``inc_stall_stomps``
     - 1
     - each stall stomp of the bulk class, passed to the transmit merge, which counts it in ``stall_stomps``

The timers are parameters in core cycles so that testbenches can shorten
them: ``NAK_TIMEOUT`` (2,000 for 32 us), ``REPLAY_TIMEOUT`` (4,000 for
64 us), ``INIT_PERIOD`` (1,000 for 16 us) and, in the switch image,
``STALL_TIMEOUT`` (1,000 for 16 us). Every timer (``replay_timer``)
counts in a maximal-length XNOR LFSR as wide as its period needs (12 bits
for 4,000) and ends when it reaches the state that lies *N* - 1 steps after
zero, which is the cycle in which a binary count would read *N* - 1. An LFSR
needs no carry chain, which saves about ten logic cells a timer. The unit
testbench keeps binary counts beside the five timers and checks that each
ends in exactly the same cycle. The stall timer stops at its last state
instead of wrapping, and the testbench checks that the stomp comes in
exactly the 1,000th cycle without a word.

Storage
~~~~~~~

The ring is built as two simple-dual-port arrays of 1,024 x 72, one per
class region, in four block RAMs each. A class writes its region only while
it passes a new frame on and reads it only while it replays, and it never
does both at once. So each class owns the write and the read port of its
region, and the two classes never wait for each other at the ring. Each
ring word holds 64 frame bytes with the SECDED (72,64) check bits. A frame
of *L* bytes occupies ceil((*L* - 4) / 8) words, 8 for 64 bytes and 190 for
1,522 bytes. The last word of a frame whose data ends in a low half gets a
zero high half. The read port uses the block RAM's output register, so a
read takes two cycles and the decoder starts at a register.

The SECDED code has 72 different columns of odd weight, so a single error
gives its own column as syndrome and a double error a nonzero syndrome of
even weight. Check bit *r* covers the data bits whose column has bit *r*
set. The column of low data bit *k* (0 to 31) is the *k*-th byte of this
list, and the column of high data bit *k* + 32 is the same byte with bits
1:0 inverted. The check bits themselves have the columns 1, 2, 4 to 128.

* the 20 bytes of weight 3 without bits 1:0, in increasing order (0x1C,
  0x2C, 0x34, ... 0xE0)
* the first 12 bytes of weight 3 with bit 0 and without bit 1, in
  increasing order (0x0D, 0x15, ... 0x89)

Because of the inverted bits, one 32-bit parity tree serves both halves.
The check bits of a ring word are the XOR of the contributions of its two
stream words, added up as the words arrive. The decoder corrects the low
half against the syndrome and, one cycle later, the high half against the
syndrome with bits 1:0 inverted, with the same 32 comparators. One decoder
in ``replay_engine`` serves both classes (see *Replay*). For example,
a flip of data bit 34 gives the syndrome 0x34 ^ 0x03 = 0x37. No low column
equals it, and 0x37 ^ 0x03 = 0x34 is the column of low bit 2, so bit 2 of
the high half (bit 34) is flipped back.

Each class also has an output buffer between the fabric and the transmit
merge, in the switch one block RAM of 512 x 36 behind a LUT RAM FIFO of
8 x 36. It is described under *Output buffer* below.

The sequence-to-address table is one block RAM of 256 x 22, entries 0 to
127 for bulk and 128 to 255 for express, indexed by the low 7 bits of the
sequence number. An entry holds the frame's first ring word (10 bits), its
length in bytes (11 bits) and its ``bad`` flag. The table has one write
port and one read port, and both classes share them. Each class registers
the entry of a frame in its cycle L and writes it in the next cycle. Express
wins when both classes have an entry registered, so a bulk write waits at
most one cycle more. Reads are the replay
lookups and the release lookups described below, with this priority:
express replay, bulk replay, express release, bulk release.

Neither array resolves a read and a write of one address in one cycle. The
pipeline below never issues both, and the model checks this.

.. list-table:: Per-class transmit registers
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Meaning
   * - ``tx_next``
     - number of the next new frame (internal numbering)
   * - ``tx_acked``
     - oldest frame not yet acked by the peer
   * - ``base``
     - internal number of the frame that is 0 on the wire; wire number = internal - ``base``
   * - ``wp``
     - ring word written next
   * - ``reserve_end``
     - ring word after the whole frame in progress
   * - ``ap``, ``released``
     - first ring word still held, and the number of the frame that starts there
   * - ``rewind_pending``, ``rewind_seq``
     - a rewind was accepted and waits for the next frame boundary
   * - ``replaying``, ``replay_seq``
     - the class is replaying, and the next frame to read

Transmit of a new frame
~~~~~~~~~~~~~~~~~~~~~~~

A new frame passes straight through. Each accepted fabric word goes into
the output buffer of its class and into its half of the ring staging
register, together with its check bits. The staging register is written to
the ring in the cycle after every second word and after the last one. The
buffer adds one cycle, so a fresh frame spends one cycle in the engine when
the header is taken in its first offered cycle, and two otherwise.

.. list-table:: New frame, class *c*
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Condition and action
     - Tables
   * - H
     - header word taken when the class is idle, no rewind is pending (or the header is late, see *Output buffer*), the class is not replaying, the port is not in resync, the output buffer is open (see below), and either ``free`` is at least 256 or the header was already offered in the previous cycle and the fit registered then says that ``free`` covers the whole frame; header word out with ``tx_next`` - ``base``
     - reads ``free``; writes ``tx_next`` + 1, ``reserve_end``
   * - D
     - each data word out; ring word registered on every second word and written in the next cycle
     - writes ring[``wp``] one cycle later, ``wp`` + 1
   * - L
     - last word; ring word and table entry registered and written in the next cycle (a bulk entry one cycle later again when express writes in that cycle)
     - writes ring, table[``tx_next`` - 1] one cycle later

``free`` is a register computed every cycle from ``reserve_end``, ``ap`` and
whether any frame is held, so at H it is one cycle old. The longest length
that a tag can carry (2,047 bytes) needs 256 words, so with ``free`` at
least 256 the header is taken at once and its length is not looked at. This
is the normal case, because a region has 1,024 words. Below 256 the fit
test compares ``free`` with the header while the header is offered, and the
result is registered, so the decision at H rests on a value of ``free``
that is two cycles old. Both are safe. The source still offers the same
header at H, because a source never withdraws a word. ``free`` only shrinks
when a header is taken, and in the cycle after a header is taken the class
is not idle. When the next header is offered, ``reserve_end`` already
counts the whole previous frame, and a release can only make ``free``
larger. The fit test is written as 2 *L*\ [10:3] + (*L*\ [2:0] > 4) <= 2
``free``, which equals ceil((*L* - 4) / 8) <= ``free`` for ``free`` below
256 and needs no adder in front of the compare. The fast path keeps the
compare off the path from the fabric word to ``fab_ready``.

A region that is exactly full has
``reserve_end`` equal to ``ap``, which is why the emptiness test looks at
``released`` against ``tx_next`` and not at the pointers. A frame of at
least 64 bytes takes at least 8 words, so a region never holds more than the
table's 128 frames. A frame that ends early (a failed frame cut short
upstream) keeps its whole reservation, and the table stores the length that
was really written.

Output buffer
~~~~~~~~~~~~~

In the switch image one read of an ingress queue feeds every output that
takes a flood copy, and the input moves on only when each of them has taken
the word. An output whose line stops (an express frame preempts its bulk
frame for up to 12 us, a PAUSE holds it, or it is finishing a fragment)
must therefore keep taking words at the core rate, or the other copies run
dry and are stomped. So each class buffers a whole frame.

The bridge has no flood copies, because every output takes the frames of
one input, and an output that stops simply holds that input. Its replay
classes keep the 8 x 36 front alone (``OUTPUT_BLOCK_RAM`` off, set from the
port's ``COPIES``), take a header with at most 6 words held and a data word
with at most 7, as before the buffer was added, and use no block RAM for
it. This saves about 2,400 logic cells and 16 DP16KD in the bridge.

The buffer has room for 520 stream words. Its front is the 8 x 36 LUT RAM
FIFO that the transmit stream reads, and behind it is a block RAM of
512 x 36. A word goes straight into the front while the front has room and
nothing waits in the block RAM, so an idle output sees each word one cycle
after it was taken, exactly as with the 8-word FIFO that the buffer
replaced. Once the front is full, later words are written into the block
RAM, and they are read back into the front in order, one per cycle, as the
front drains. A read takes one cycle and is issued only when the front has
room for it beside the word already in flight, so the front never runs
empty while the block RAM holds words, and a push never overtakes a word on
its way back.
While the block RAM is in use the front and the word in flight hold at
least 7 words. The class takes a word only while at most 518 are held, so
the block RAM holds at most 511 when it is written, and a write never meets
the read of the same word, which the block RAM does not resolve.

Neither memory holds ``first``, only ``bad``, ``bytes``, ``last`` and the
data, so the front takes nine LUT RAMs. Every frame enters the buffer as a
header followed by data words up to a ``last`` word, so the head of the
front is a header exactly when the word popped before it was a ``last``
word, and a register kept at each pop gives ``first``. A simulation
assertion checks that every pushed word follows that rule.

A new header is admitted only when the buffer holds at most 136 words and
at most one earlier frame. A frame of 1,522 bytes is 381 stream words (the
header and 380 data words), and 136 + 381 = 517 is within the 519 words
that the buffer takes. The buffer then holds at most the rest of the frame
on the line and the next frame, and every word of an admitted frame is
taken in the cycle in which it is offered. For example, a bulk output
paused with a 1,000-byte frame (250 words) in its buffer takes no further
frame until the pause ends and the buffer has drained to 136 words.

``fab_express_room`` and ``fab_bulk_room`` tell the crossbar whether the
class would take a frame of maximum length at once: the ring region has 190
words free (1,522 bytes), no rewind is pending, no replay runs, and the
buffer holds at most 128 words and at most one frame. The flag is registered here and again
in the crossbar, and the crossbar may use it up to four cycles late, while
the buffer grows by at most one word a cycle. The 8 words between the two
limits cover that age. A flood copy that an output cannot take therefore
waits in its ingress queue, as the specification's crossbar rules require,
instead of holding the shared read.

Because the crossbar grants on a flag that can be four cycles old, a NAK or
a replay timeout can be accepted after a grant and before its header
arrives. If the class refused that header until the replay ended, the
shared read would stop and the other copies of a flood frame would run dry.
So in the switch the class keeps a grant window of 7 cycles after the flag
was last set (``GRANT_WINDOW``). Inside the window a pending rewind does not
start its replay, and a header that is offered is taken although the rewind
is pending. We call such a frame held. It is written to the ring and the
table like any new frame, but not to the output buffer, and the replay that
follows sends it after the frames before it. The frame thus reaches the line
once, after the replay has begun, and its input reads on at the core rate.
A header offered in the last cycle of the replay timer waits one cycle, so
that it is held rather than pushed beside the timer's expiry.

The window follows from the path of the flag. The flag is registered here
and in the crossbar, the grant uses it in the next cycle, and the header
comes through the output slice two cycles after the grant. A granted header
therefore arrives three cycles after the last cycle in which the flag was
set, or four if the slice still holds the previous frame's last word. It is
taken in that cycle, or up to two cycles later when the fit is registered
(below 256 free words) and when a tag sits in C3, because a held header
waits out a tag in C3. That leaves one cycle of the window spare. A header
that the engine keeps out while a NAK passes C1 to C4 is offered again once
the rewind is pending, and the flag falls only a cycle after that, so it
also lands in the window. In simulation the class reports a header that is
first offered outside the window while a rewind is pending or a replay
runs.

A held frame changes three other rules. A timeout rewind that is pending
when a frame is held is kept even when an ack arrives, because the held
frame has not been sent. A held frame takes no stall stomp, since no copy of it
is on the line. The transmit gate does not count its header among the
headers in the buffer (``header_held``). Its first copy on the line is a
replay, so it counts in ``tx_replayed``. The bridge keeps no window, because
its fabric does not use the flag.

The unit testbench has a stand-in for the crossbar that grants on the flag
one cycle late, as the crossbar registers it, and offers the header two
cycles after the grant. It grants from 2 cycles before to 9 cycles after a
NAK, in the 8 cycles around a replay timeout (with an ack of the frame
before arriving while the late frame is taken), and around a NAK while a
stopped line holds a frame in the buffer. A round fails when the late header
is offered for more than 8 cycles, when a data word of it waits, when the
frame is never sent, or when a held frame leaves ahead of its replay. Four
planted faults of ``plant_bugs.sh`` are aimed at these rules: no window, a
held header pushed into the buffer, a timeout rewind still dropped by the
ack, and a held header counted at the gate.

Replays do not use the block RAM. A replay header is pushed only when the
buffer holds at most 6 words, and ring reads are issued only while the words
in flight fit into 8, so a replay is paced by the line as before. New frames
that wait in the buffer when a rewind is set are dropped at the gate (see
*Replay*), so a rewind waits only for the frame of its class that the merge
has already started.

The transmit merge keeps its own rules on its own occupancy. A bulk
fragment starts only when the merge's 16-word bulk buffer holds 60 bytes
or the frame's last word, and the class buffer refills that buffer at one
word per cycle, twice the line rate, so the rule is met sooner than before
and never later. An express frame is taken straight from the class, and
its data run dry only when the class has no word, which the buffer makes
rarer. Neither rule reads the class buffer.

We chose the block RAM buffer over reading the part of a frame that did not
fit the old FIFO back from the ring. Such a read would share the ring read
port and decoder with replays and read a region that is being written,
which the ownership rules and the pipeline model exclude today. The buffer
costs one block RAM a class, adds no cycle at an idle output, and leaves
the replay pipeline as it was.

Acks and NAKs
~~~~~~~~~~~~~

Every data tag (``rx_tag_valid``) and every control frame
(``rx_ctrl_valid``) enters one four-stage pipeline. Tags reach the engine at
least 16 cycles apart (a control frame and its gap take 32 byte times), so
the pipeline never holds two of them, and it needs no interlock.

.. list-table:: Tag pipeline
   :header-rows: 1
   :widths: 12 58 30

   * - Stage
     - Action
     - Registers written
   * - C1
     - tag registered and decoded; an INIT with ``lost`` and a new epoch renumbers (``base`` = ``tx_acked``) and clears the receive numbers
     - ``base``, epochs
   * - C2
     - wire numbers of both acks and of the NAK turned into internal numbers (add ``base``)
     - none
   * - C3
     - each ack applied when it lies in (``tx_acked``, ``tx_next``]
     - ``tx_acked``
   * - C4
     - NAK, or INIT rewind, accepted when its number lies in [``tx_acked``, ``tx_next``] with the ``tx_acked`` just written
     - ``rewind_pending``, ``rewind_seq``

The order of C3 and C4 gives the rule of *Interfaces*, "Where requests
meet": the acks of a tag are applied first, then its NAK. A NAK outside the
window names frames already freed or never sent and is ignored. A newer NAK
replaces a pending one, because the peer's latest word is what counts.

The replay timer of a class counts while frames are unacked, no rewind is
pending, no replay runs and the port is not in resync. It restarts when
``tx_acked`` moves, and it is held at zero while the class still has a
frame on its way out: words in its output buffer or a frame being taken
from the fabric. The bulk timer is also held at zero while the express
class has one, because express frames can hold the end of a bulk frame in
the merge. The timer thus measures from the moment the last frame of the
class has left, and it pauses while a PAUSE stops the transmitter. On
expiry it sets the same two registers with ``tx_acked`` and marks the rewind
as a timeout rewind. A NAK accepted in C4 in the same cycle wins, and the
expiry is then not counted. An ack that moves ``tx_acked`` in the cycle of
the expiry also cancels it. In every case a rewind that is set in the cycle
in which R0 takes the previous one stays pending.

A timeout rewind that is still pending when an ack moves ``tx_acked`` is
dropped, because the peer is evidently receiving. R0 waits while a tag is
in C3, so an ack that arrives together with the boundary is applied first,
and a replay never starts from a number that an ack in C3 has passed. An
ack that arrives after R0 only raises the next boundary, as below.

The hold fixes a fault seen in the switch image. The bulk timer used to run
from the moment a frame entered the ring. When express frames kept that
frame from the line for longer than the timeout, the rewind was set while
the frame was still queued, the frame went out and was acked, and the
replay then sent it again.

A NAK can name the frame that is still being written. This happens when the
peer refuses a frame for room at its tag while our side is still sending it.
The rewind then waits in ``rewind_pending`` until the frame has ended, and
the replay reads it back complete.

Replay
~~~~~~

A replay runs frame by frame, and a new frame boundary is taken only when
the previous frame, new or replayed, has left the read pipeline. A ring word
gives two stream words and the merge takes at most one per cycle, so one
read every other cycle keeps up with it. This is
where a pending rewind takes effect, and it is also where a NAK that
arrives during a replay restarts it.

A rewind does not wait behind new frames that are queued in the output
buffer. The class reports every rewind (``rewound``) in the cycle after it
sets ``rewind_pending``, whether it came from a NAK, an INIT, the replay
timer or a stall stomp, and the gate then drops, unsent, each header of the
class that is still in the buffer, with its data words. Those frames are
numbered at or after the rewind's number, because the peer cannot have
seen them, so the replay reads them again from the ring. The replay is then
the next frame of the class to start, and only a frame that the merge had
already started is completed first. For example, with the line paused, new
frame *s* + 1 waits in the bulk buffer when a NAK for *s* is accepted. The
header of *s* + 1 is dropped, and after the pause the line carries *s* and
then *s* + 1, both replayed.

.. list-table:: Replay of one frame, class *c*
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Action
     - Tables
   * - R0
     - boundary, not while a tag is in C3: *s* is ``rewind_seq`` if a rewind is pending, else ``replay_seq``; *s* is raised to ``tx_acked`` when an ack has passed it; the replay ends when *s* equals ``tx_next``; otherwise *s* is registered
     - none
   * - RL
     - table read of *s*, in the first cycle in which the read port is granted
     - reads table
   * - R1
     - header word into the output buffer, once it holds at most 6 words, with the replay bit and *s* - ``base``; ``replay_seq`` = *s* + 1
     - none
   * - R2
     - ring reads issued from the entry's address while the buffered words and the words in flight fit into 8, when granted by the shared decoder
     - reads ring
   * - R3
     - block RAM array read
     -
   * - R4
     - ring word in the block RAM output register; syndrome registered
     -
   * - R5
     - low half corrected and pushed; the high half follows in the next cycle from a copy
     -

The output register loads only in the cycle after a read, so it holds the
ring word through R4 and R5 and the decoder needs no copy of the low half.
The decoder reads the output register of the class whose word it holds in
both cycles.

Both classes share one SECDED decoder, which takes a ring word at R4 and
gives its two halves at R5 and R6. A ring read is therefore granted only in
a cycle after one without a read of either class. A class that wants to
read alone is granted, and when both want to, the grant goes to the class
that did not have the last one. The next read reaches the output register
at the end of R5 at the earliest. A class replaying alone reads every other
cycle, which is twice the line rate. A class that keeps wanting to read
beside the other gets a ring word at least every four cycles, which is the
line rate, so a frame that the merge has started never runs dry for want of
the decoder. Note that a replay which the gate drops at the head of its
buffer is still read to its end, and the gate then takes a word every
cycle, so a class can want every slot for a whole frame. The unit testbench
times the sharing with two frames of 1,000 bytes per class.

.. list-table:: Replay of two 1,000-byte frames, cycles from the NAK to the last word
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Express
     - Bulk
   * - one class alone, stream always ready
     - 526
     - 527
   * - both at once, both streams always ready
     - 1,022
     - 1,024
   * - both at once, express stream ready every other cycle
     - 1,023
     - 1,025

The unit testbench also asserts that a class which wants a ring read gets
one within four cycles, and that a replay taken at the line's pace never
runs dry while the other class is drained at a word a cycle.

R0 waits while the class has a table write outstanding, and RL waits while a
class of higher priority uses the table read port. A lookup cannot meet the
write of its own class in one cycle, because every entry waits in the
class's write register until it is written, and R0 and the release lookups
wait while that register is full. The last ring word of a frame reaches the
ring one cycle after L, and a replay reads the ring no earlier than R2, at
least four cycles after L. RL exists only for timing: it makes the table
address a register instead of the end of the R0 window check.

A stream word whose ring word had a double-bit error sets ``bad`` on the
last word of the frame, so it is sent stomped. It is counted in
``inc_ecc_uncorrectable``. No good copy follows, and this is the one loss
that the design does not recover. A frame that was ``bad`` from the fabric
is stomped again on every replay. New frames are never read back, so ECC
applies only to replays.

Release
~~~~~~~

The ring keeps its own ack point (``ap``, ``released``) apart from
``tx_acked``. A release step moves it to ``tx_acked``. The address of the
frame ``tx_acked`` comes from a bypass when the frame is still being written
(its start register) or when every frame is acked (``wp``), and from a table
read otherwise. A release waits for the table read port and for a table
write of its class.

Releases are held while a rewind is pending or the class is replaying. A
replay therefore never reads a word that has been released. An ack that
arrives during a replay still moves ``tx_acked`` at once, and the next frame
boundary skips the acked frames, but the words of the frame being read stay
owned until the replay is over. New frames of the class are not taken
during a replay, so nothing writes over them anyway, and the only cost is a
short delay of the release.

Stall stomp and requeue
~~~~~~~~~~~~~~~~~~~~~~~

In the switch image (``REQUEUE``, on together with the output buffer) the
bulk class also deals with a new frame that stalls behind its input. This
happens when the input's own link preempts the frame for a long express
burst. The input link can hold only one bulk frame open, so no more words
of it arrive, the crossbar keeps our fabric stream bound to it, and our
merge cannot start another bulk frame on the line.

The class counts the cycles in which a new frame (mode NEWF) is offered no
word. When the count reaches ``STALL_TIMEOUT`` while ``fab_bulk_waiting``
is set, the frame is stomped and queued again.

.. list-table:: Stall stomp of frame *s*, bulk class
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Action
   * - stomp
     - a failed last word (``bad``, 4 bytes of zero) is pushed into the output buffer, so the merge closes *s* with the stomp code; a rewind to ``tx_acked`` is left pending; ``inc_stall_stomps`` pulses
   * - rest of *s*
     - every later word of *s* goes into the ring and not into the buffer
   * - end of *s*
     - table entry *s* is written with ``bad`` set, then a second entry for the same ring words with ``bad`` clear under ``tx_next`` (*s* + 1), and ``tx_next`` moves on
   * - R0
     - the pending rewind is taken like any other

We chose 1,000 cycles (16 us, about 1.3 maximum frame times) because a
single preemption by a maximum express frame already stops a bulk frame at
our input for about 790 cycles: the mCRC and gap (16 byte times), the
express frame with its preamble, tag and gap (1,550) and the continuation's
preamble, SMD-C and frag count (8). A limit of one frame time would stomp
frames that are only preempted once.

The rewind is to ``tx_acked``, so the rewind register needs no new source.
The peer acks the stomped copy as soon as it has it, and when that ack has
arrived by R0, R0 raises the start to the good copy. Otherwise the replay
sends *s* again first, stomped from its entry, and the peer drops it as a
duplicate. The pending rewind also does the rest. It holds the releases, so
the ring words of both entries stay owned, it holds the replay timer and the
room flag, and it keeps new frames out until the good copy has gone. The good
copy therefore leaves ahead of every later frame of the class, those of its
own flow included. The stomped entry keeps ``bad``, so every replay of *s*
is stomped again.

For example, in the two-card case ``tb_sw_r6_stall_waiting`` A.3 sends the
first fragment of bulk frame 0 from A.0 at 6.3 us, and A.0's link then
carries express frames for 112 us. A.3 closes frame 0 with the stomp code at
22.2 us, takes the rest of it into the ring, and sends it again as bulk
frame 1 at 129.7 us, once its last word has arrived. The receiver drops
frame 0 and delivers frame 1.

A frame that ends with ``bad`` after its stall stomp failed upstream and has
no good copy. Only the stomped entry is written, and the upstream link
replays the frame, which then arrives as a new one.

The crossbar still serves one copy at a time per output, and it frees the
output only after the stalled frame's last word. The bulk frame that waits
therefore still enters this output after the stalled frame has arrived,
and only the line is freed by the stomp. In the case above A.1's first frame
for A.3 waits from 10 us to 141.8 us. The merge counts the stomp when
``inc_stall_stomps`` arrives, unless it has already stomped the frame
itself for running dry.

The unit testbench drives a stall of 950 cycles with a frame waiting and one
of 1,200 cycles without, neither of which may stomp, and three stalls of
1,200 cycles with a frame waiting: one whose stomped copy the peer acks
(headers *s*, then *s* + 1 replayed), one that is not acked (*s*, *s*
stomped again, *s* + 1), and one that fails upstream (*s*, *s* stomped
again). Three planted faults of ``plant_bugs.sh`` are aimed at the rule: a
stomp with no frame waiting, no good copy, and a good copy that gets no
number of its own.

NAK-to-rewind timing
~~~~~~~~~~~~~~~~~~~~

From a NAK tag to the first replayed header there are at least nine
cycles: C1 to C4, R0 after the frame in progress, RL, R1, and the output
buffer. R0's wait for a tag in C3 never adds to this, because the next tag
comes at least 16 cycles later. That
is 144 ns against a replay turnaround of 14 us, so we spend cycles freely to
keep every stage short. Each stage holds at most one 12-bit carry chain and
a compare, and for the same reason the decoder starts at the block RAM
output register, whose data arrive early in the cycle, and corrects in the
stage after the syndrome. When a frame is in progress, R0 comes two cycles after its cycle L
instead of one, because the frame's own table write goes first.

R0 checks the pick against the window with two 12-bit subtractions and a
12-bit compare. It shares that check with C3, whose ack it tests when a tag
is in C3, because R0 waits in that cycle anyway. The end test compares both candidates with ``tx_next``
beside the window check, and the window result only picks one of the two
answers. ``r_seq`` follows the chosen number in every idle cycle, so only
the mode and the rewind registers wait for the end test. Placed out of
context with a register on every port (``make replay-ooc``, which wraps the
engine in ``tb/unit/replay/ooc_wrapper.v``, with the switch's output
buffer and stall requeue), the engine reaches 92.5 MHz at ``f8a4295`` with
seed 1 and the static placer, against the 83.3 MHz that a third of margin
asks. Its worst path runs from ``replay_seq`` of the bulk class through the
window check that R0 shares with C3 and ``ack_moves`` into the clear of the
replay timer, 3.89 ns of logic and 6.92 ns of routing. At ``4350c0e``,
before a reset ended a replay and a rewind dropped the queued headers, the
engine reached 94.8 MHz, with the worst path from ``rewind_pending`` of the
express class through the same check into the clock enable of the mode
register (97.3 MHz before the requeue was added to the bulk class). Only
seed 1 was run since that check was shared. Before the sharing and
the LFSR timers the engine reached 110.9 to 115.6 MHz over seeds 1 to 4,
with its worst paths from the tag pipeline or the receive side into clock
enables of class registers. Before the ring was
read through the block RAM output register, the worst path ran from the
block RAM output, 5 ns into the cycle, into the syndrome register (93.5 to
104.3 MHz), and before the admission and the table write were registered,
from the fabric word register to the table address or the held write
(84.3 to 89.4 MHz out of context, 17.2 ns in the full bridge image).

Receive side
~~~~~~~~~~~~

The engine keeps per class ``expected`` and ``acked`` as in the
specification's "Receive rules". The decision for a data tag takes two
registered stages.

.. list-table:: Admission, tag at cycle *t*
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - *t*
     - ``rx_tag_valid``; the room check compares ``queue_free`` of the class with 1 + (*L* - 1) / 4 words (header word and data words), written as 4 ``queue_free`` >= *L*, and is registered with the tag
   * - *t* + 1
     - *d* = (seq - ``expected``) mod 4096 is formed; admitted for *d* = 0 with room, refused for *d* = 0 without room, ahead for *d* < 2048, duplicate otherwise
   * - *t* + 2
     - ``rx_admit_valid`` with the decision; ``expected`` moves on for an admitted frame
   * - *t* + 3
     - the NAK of a refused frame or a frame ahead is written into the class's NAK state, so that the sequence compare of *t* + 1 does not reach the NAK registers; nothing is written there while the port is in resync
   * - end
     - ``rx_end_valid`` of an admitted frame: good or stomped moves ``acked`` to its number + 1, failed sets ``expected`` back to it and asks for a NAK

``ack_express`` and ``ack_bulk`` are the two ``acked`` registers in wire
numbering. Two tags of one class are at least 28 byte times apart, and an end
follows its own tag by at least 64 bytes, so the receive stages need no
bypass.

A NAK is asked for on a refusal (with ``noroom``), on a frame ahead when no
NAK of the class is outstanding, and on a failed admitted frame. Each class
holds one request. The express request goes first, and its fields are
latched when ``nak_request`` rises and stay until ``nak_sent``. The number
is ``expected`` of the class at that moment. A waiting NAK always asks for
that number, because a failed end sets ``expected`` back first and an
admission withdraws the request. A NAK stays
outstanding until ``expected`` moves past its number, and it is asked for
again at every NAK timeout until then. A repeat carries ``noroom`` only if
the queue still lacks room for the refused frame.

Resync
~~~~~~

The engine enters resync from normal operation when ``rx_clock_alive``
falls, after four replay timeouts of one class in a row with no ack progress
and no ``noroom`` NAK in between, on ``link_reset`` and when ``rst`` ends.
The last two are losses of our own link state: the receive numbers restart
at zero, the frames still unacked in the ring are given up (``tx_acked`` and
``base`` move to ``tx_next``), and our INITs carry ``lost`` until we leave
resync. The ring is not renumbered here, because the peer may already hold
some of its frames with their acks still on the way, and it would take them
again under the new numbers. A renumbering (``base`` = ``tx_acked``) happens
only on the peer's INIT with ``lost``.

A loss of our own link state also ends a replay under way, because its
frames are given up with the ring. A replay in RLOOK, or in RHDR before
its header is pushed, stops at once, since its header would take a number
from the new ``base`` that belongs to neither numbering, and a pending rewind
is dropped. A replayed frame whose header is already out, or is pushed in the
cycle of the loss, is read to its end, because the merge may be sending it
and the gate drops a header only with its whole frame. The next boundary then
finds nothing to replay. The first new frame
after the exchange is therefore number 0 of its class.

From a loss of our own link state until the INIT with ``lost`` has gone
(its ``init_sent``), the engine raises ``ack_hold``. The transmit MAC then
repeats the acks of its last tag in every tag but that INIT, and owes no
standalone ACK. Until the peer has that INIT it reads acks in its old
numbering, where the new zeros can lie in its window. For example, with the
peer's bulk frames acked up to 4,095, an ack of 0 frees frame 4,095, which
we drop in resync, and the renumbering does not send it again. The tag of a
frame that started just before the reset and reaches S_TAG1 after it keeps
the old acks for the same reason.

On entry the epoch moves on by one, a NAK that has not started is
withdrawn, and an INIT with ``resync`` set is asked for at once and then
every ``INIT_PERIOD``. A NAK already on the line still ends, and its
``nak_sent`` is ignored. In resync the replay timers
stop and no data frame goes out. In the switch image new fabric frames are
taken and dropped (``inc_dropped_in_resync``); in the bridge image they wait
in the partner's ingress queues. A gate between each class and the transmit
merge drops, unsent, every frame whose header reaches it while the port is
in resync. The frame stays in the ring, and the INIT that ends the resync
rewinds each class to the INIT's ack numbers even when its epoch was
recorded before, so the frame goes out after the exchange. The same gate
drops the headers that were already waiting in a class output buffer when
the class was renumbered or reset, because they carry numbers from before,
and on every rewind (see *Replay*). New fabric frames of a rewinding class are held from C1 to C4,
so none is numbered between the INIT and its rewind. An accepted INIT is handled in C1 as the specification's "Resync"
states. Its acks go down C2 to C4 like a NAK for both classes, so the rewind
to the peer's numbers uses the same path. An answer INIT (``resync`` clear)
is asked for when the INIT had ``resync`` set.

The epoch register and ``lost`` have no reset, so a core reset moves on
from the last epoch and the peer sees a new one, unless ``lost`` is still set
from an earlier reset, in which case the epoch is kept. Configuration leaves
both at zero. An INIT with epoch 0 is new in C1 every time and is never
recorded. While our own epoch is 0, the first INIT that reaches C1 sets it to
the INIT's echo plus one (1 after 255), asks for an INIT at once and cannot
end the resync. Our INITs echo 0 while we hold no record of the peer's epoch.
The record is cleared by a reset of our link state, so any epoch is new
after it. A clock loss keeps the record.

Pipeline model
~~~~~~~~~~~~~~

The transmit pipeline of one class was checked with a cycle-by-cycle Murphi
model (``make model-replay``) before the RTL was written. The model class
is bulk, so it loses every table port conflict to a nondeterministic express
class, and it has the stages, tables, stalls and bypasses above at a small
size: a ring region of 3 words, frames of 1 or 2 words, sequence numbers
0 to 5, a 3-entry table and a 2-word output FIFO. A model word stands for a
stream word, so packing two stream words into a ring word is left out. The
header is taken in its first cycle when ``free`` covers the longest model
frame (two words), as the RTL does at 256 words. A
peer receives what leaves the FIFO, and it may drop a frame at its tag,
refuse it, fail it at its end or accept it. Its acks and NAKs can arrive in
any cycle, a NAK can be repeated or lost, and the replay timer can expire in
any cycle in which it runs.

The model checks that no released word is replayed, that every word leaving
the engine carries the data written for its number, that no header or data
word appears out of frame, that the table and ring ports never see a read
and a write of one address in one cycle, that acks never pass what was sent,
and that from every state the link can reach a state in which every frame
is acked. The last property is also the deadlock check. It is checked in a run
of its own with one-word frames, because its proof with two-word frames
does not keep the five-minute limit, and the other properties are checked
with two-word frames. It leaves out the
receive side, resync, renumbering, ECC, frames that end early and the tag
translation, and it drops C1 and C2 because they only delay a tag that may
arrive in any cycle anyway.

The model found no fault in this pipeline. Three faults were planted to
show that it would. A header taken in its first cycle when ``free`` only
covers a frame one word shorter than the longest makes a new frame write
over a held word. A replay that starts one frame after the NAKed number breaks
the liveness property, because the peer never receives the frame it asks
for. Releases that are not held during a replay break ownership within a few
cycles. An ack reaches C3 in the cycle in which R0 starts a replay of the
frame it acks, and the release frees the frame's word just before R2 reads
it. New frames are not taken during a replay, so the word still holds the
right data, but any later change that lets writes run during a replay would
send wrong data. The hold is therefore required and not only safe. The
directed cases ``model_replay_ack_during_replay`` and
``model_replay_late_start`` set up the two traces for the two-card
testbench, and the unit testbench drives the first one cycle-exact with an
ownership monitor on the ring reads.

What the model made us decide is written above: the hold of releases during
a pending rewind and a replay, the raise of the start to ``tx_acked`` at R0,
the priority of C4 over the replay timer and over R0, the timer being
stopped during a rewind or replay, and the minimum spacing of tags.

The output buffer, the timer hold, R0's wait for a tag in C3 and the grant
window came after the model and were not added to it. A held frame writes
the ring only before R0, so no replay meets its writes. Replays still use only the front of the
buffer, so the model's 2-word FIFO stands for it there, but the path of new
frames through the block RAM is checked only by the unit testbench and the
two-card cases. The timer now runs in fewer cycles than before, and the
model lets it expire in any cycle in which the old rule ran it, so every
expiry of the RTL is one of the model's. The wait in R0 is a stall that the
model lacks, so the trace above no longer occurs as it stands. An ack that
reaches C3 just after R0 still finds the frame's words owned by the replay,
and the unit testbench still fails when releases are not held during a
replay.

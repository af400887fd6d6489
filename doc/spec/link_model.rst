Link protocol model
~~~~~~~~~~~~~~~~~~~

The link protocol is checked with a Murphi model (``model/link/link.m``) that
rumur turns into an explicit-state checker. ``make model-link`` runs it in the
six configurations below, outside CI. The model holds two ports joined by one
wire per direction. Each wire is a FIFO of at most two frames that can drop,
duplicate or corrupt the frame at its head. A corrupted frame arrives either
with a failed tag CRC or with a good tag and a failed FCS. Duplication keeps
the order of the wire, because a real link cannot reorder frames.

Each port has, per class, a replay ring with go-back-N, a receiver with
``expected``, a NAK state and refusal for room, and a source that offers new
frames without end. The port sends data, ACK, NAK, INIT and PAUSE frames, and
piggybacks its acks on every tag. Between each class and the wire sits the
transmit gate. While the port is in resync, every frame that reaches the gate
is dropped unsent and stays in the ring, and the INIT that ends the resync
rewinds each class to that INIT's ack numbers. A data frame that becomes ready
while a NAK is going out may cut the NAK once, which reaches the peer as
nothing, and the NAK then goes out whole ahead of the next data frame. An INIT
is never cut. A source may hand over a frame that failed upstream, which is
sent with the stomp code, and then offers its good copy again as a new frame.
The replay timer, the NAK timeout, the INIT period and the PAUSE quanta are
rules that are enabled whenever their condition holds. All three resync causes
are there: receive clock loss (the wire into the port is flushed, which also
aborts the frame in progress), a run of replay timeouts without progress, and
a reset of the link state with the ``lost`` flag. A second reset while ``lost``
is set keeps the epoch, as the Resync rules require of a core reset.

The configure run adds configuration of a card as a further event. Every
domain of that card is reset, both wires of the link are flushed, and its
epoch comes back at 0, while the peer keeps its state and the epoch it
recorded. The requeue run lets the sender close a new bulk frame with the
stomp code for a stall (a stall stomp). Its good copy must then go out under
the next new number of the class, before any later frame of the source.

Fields that are not in use are undefined, so that idle frames, freed ring
slots and unused tag fields do not multiply the states. Two further choices
keep the states finite and small. Frame identities are ghost values held
relative to the next frame the receiver must take, and epochs are held as
their lag behind the current epoch of the port that issued them. Neither
changes what the protocol can do, because the protocol compares epochs only
for equality and never sees the identities. A ring slot also carries a ghost
flag that marks a frame dropped at the gate until a rewind passes over it.

Epoch 0 has no lag. A port without an epoch sends INITs with a flag in place
of the epoch field, and the receiver takes such an INIT as new and records
nothing. When the port then takes the echo plus one, the model checks that
the peer still holds that echo, and every copy of it becomes lag 1.

Model sizes
^^^^^^^^^^^

.. list-table:: Model sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Card
   * - sequence space per class
     - modulo 4 or 8
     - modulo 4096
   * - replay ring per class
     - 2 frames
     - 128 frames
   * - frames on a wire
     - 2
     - no limit
   * - replay timeouts that start a resync
     - 2
     - 4
   * - epoch lag that the model allows
     - 2
     - 255

A window of two in a space of four is the tightest ratio that the receive
rules allow (a frame is at most two behind and one ahead of ``expected``), so
the modulo 4 runs test the window arithmetic at its edge.

Wire faults, resync causes and refusals are drawn from a budget per run. Once
the budget is spent, the link must settle within four timer expiries.

.. list-table:: Configurations of ``make model-link``
   :header-rows: 1
   :widths: 14 12 10 10 12 10 10 12

   * - Run
     - Data
     - Classes
     - Stomp
     - Sequence
     - Faults
     - Causes
     - Refusals
   * - simplex
     - one way
     - both
     - yes
     - modulo 4
     - 1
     - 1
     - 0
   * - resync
     - one way
     - bulk
     - no
     - modulo 8
     - 2
     - 3
     - 1
   * - duplex
     - both ways
     - bulk
     - yes
     - modulo 4
     - 1
     - 1
     - 1
   * - flow
     - one way
     - both
     - yes
     - modulo 4
     - 0
     - 0
     - 2 queue fills, with PAUSE
   * - configure
     - one way
     - bulk
     - no
     - modulo 4
     - 2
     - 3, configuration included
     - 0
   * - requeue
     - one way
     - bulk
     - yes, and 2 stall stomps
     - modulo 4
     - 1
     - 1
     - 0

In the one-way runs the second port still sends every control frame. The
flow run has no wire faults and no resync causes, so any resync there comes
from flow control alone and is reported as an error. Only a port that both
sends data and asks for NAKs can cut a NAK, so the cut is reached in the
duplex run alone, and the gate only in the runs with resync causes.

What is checked
^^^^^^^^^^^^^^^

.. list-table:: Properties
   :header-rows: 1
   :widths: 24 76

   * - Property
     - Check
   * - ownership
     - No freed ring slot is sent again, a rewind never goes below ``tx_acked`` nor past ``tx_next``, and the ring holds exactly the frames in its window.
   * - data
     - Every frame taken into an ingress queue with a good FCS is the frame that the receiver must take next.
   * - order
     - Within a class no frame is taken twice and none is skipped, except across a reset as stated in the Resync rules.
   * - unexpected frames
     - An ack or NAK outside the transmit window in normal operation, and a data frame more than two ahead of or behind ``expected``, are errors.
   * - deadlock
     - rumur reports any state in which no rule can fire.
   * - livelock
     - With the budget spent, more than four timer expiries is an error.
   * - flow control
     - In the flow run, a resync from replay timeouts is an error.
   * - transmit gate
     - A replay timeout of a class that still holds a frame dropped at the gate is an error, because the INIT that ends the resync must send it again.
   * - epoch after configuration
     - A port that takes its epoch from an echo that its peer no longer holds is an error.
   * - epoch lag
     - An epoch step that would leave the peer's record more than two behind is an error, because with enough repeats an 8-bit epoch could then wrap onto it.

Timers fire only when both wires are empty and no port has a frame it is
about to send, because every timer in the specification's protocol timers
table is longer than the turnaround it covers. The periods are also ordered.
While a port is in resync, at most one NAK or replay expiry comes between two
periodic INITs, and while a NAK is outstanding, no two replay expiries come
without a NAK expiry between them. Without this ordering the checker reports
schedules in which one timer fires again and again while a shorter one never
does.

What is left out
^^^^^^^^^^^^^^^^

* Frames are atomic. A NAK or INIT that preempts a bulk frame between its tag
  and its end is not modelled, so the case of an INIT with ``lost`` arriving
  inside a bulk frame, after ``expected`` has moved at its tag, is not
  checked.
* The class FIFO between the ring and the gate is not modelled. A frame goes
  from the ring onto the wire, or is dropped at the gate, in one step, and an
  accepted INIT, its rewind, a renumbering and a reset each take one step.
  No head is therefore queued across a renumbering, an INIT rewind or a
  reset, and no frame can be numbered between an INIT and its rewind. Those
  two rules hold in the model by construction and are not checked by it.
* New frames are not taken in resync, but frames taken just before the
  entry can still reach the gate. The model lets a port in resync without
  ``lost`` number new frames and drop them at the gate at any time, which is
  more than the card does.
* A reset of the link state empties the ring, as the Resync rules allow and
  as the card does. The card first kept its unacked frames and renumbered
  them from zero. The run ``spec-reset-keeps-ring`` does the same and must
  fail, because the peer then takes again a frame that it had taken before
  the reset (see the run record).
* Fragments, the mCRC and 802.3 Clause 99 rules are not modelled.
* A double-bit ring error, the one stomp without a good copy, is not
  modelled.
* The rule that a cut NAK is sent whole ahead of the next data frame is held
  by one flag per port, so after one cut both classes' NAKs go whole until a
  NAK has gone out.
* No configuration has both classes, data both ways and resets at once,
  because that exceeds five minutes. The simplex run covers both classes, the
  duplex run covers piggybacked acks both ways, and the resync run covers
  three resync causes in one run.
* Every run finishes within the five minutes on an idle machine, but the
  resync, duplex and flow runs have passed it while other builds loaded the
  machine (see the run record).
* Each run has a budget of faults, causes and refusals, so longer fault
  sequences are covered only as far as a budget of one to three reaches.
* The replay of a stomped frame is always stomped again in the model. No
  variant was run in which the ring drops the stomp mark.
* The timer order bounds NAK and replay expiries against the INIT period and
  against each other, but not by the ratio of their periods, so the checker
  can allow more NAK expiries per replay expiry than real timers give.
* Configuration flushes both wires at once, so no frame sent before it can
  arrive after it. A configuration takes milliseconds on the card, far longer
  than any frame in flight.
* Configuration is checked with bulk frames one way only, and with the
  sequence space modulo 4. The resync run with modulo 8 and a refusal does
  not include it, because that run with configuration added passed the five
  minutes.
* A repeated core reset that stepped the epoch fails only the lag check. The
  real wrap onto the peer's record needs 255 resets, which no run reaches.
* The stall stomp is an atomic step. The stall behind the express burst, the
  bulk frame that waits for the output and the rest of the stomped frame that
  still arrives from the input are not modelled. There is one flow per class,
  so "later frames of its flow" are the later frames of the source, and the
  stall stomp is drawn from a budget of two for bulk frames only.

Decisions
^^^^^^^^^

The Resync rules state what "lose nothing" means across a reset of one
port's link state. Frames held in that port's replay ring and ingress queues
at the reset can be lost. A frame that the port took but had not yet acked to
its peer can be delivered a second time. The model checks exactly this and
nothing looser. At most one ring of each class is lost per reset, and
duplicates reach at most one ring back.

The rules that the model led to are written into the Receive rules, NAK and
replay, Control frames, PAUSE and Resync subsections. The counterexamples
behind them, the states explored and the run times are in the run record
*Link protocol model runs*. Each counterexample up to the PAUSE and INIT
rules is also a directed test case named ``model_*.stim``. The gate, the INIT
cut and the kept ring have no directed case yet.

The configure run made us settle how a configured card gets an epoch that
its peer does not hold, and the resync run with a second reset made us keep
``lost`` through a core reset. Both rules and the reasons for them are in
the Resync subsection. The requeue run checks the stall rule of the transmit
merge before the switch image builds it.

``make model-link-planted`` runs seven planted bugs and every rule as first
written, each as a ``SPEC_*`` or ``PLANT_*`` macro of the same source, and
requires each to be reported.

.. list-table:: Planted bugs of the epoch and requeue rules
   :header-rows: 1
   :widths: 34 66

   * - Macro
     - Bug
   * - ``PLANT_CONFIG_EPOCH``
     - configuration steps the epoch from its configuration value, so it may present the epoch that the peer recorded
   * - ``PLANT_RESET_CLEARS_LOST``
     - a core reset clears ``lost`` first, so every repeat steps the epoch
   * - ``PLANT_REQUEUE_LATE``
     - the good copy of a stall-stomped frame goes out after the next frame of its flow
   * - ``PLANT_REQUEUE_OLD_NUMBER``
     - the good copy keeps the number of the stomped frame and is sent again under it

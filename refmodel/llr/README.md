# Port-pair reference model and trace checker

The `llr` package models one bridge link of the card: the LLR ends A.(n+4)
and B.n joined by a wire, their bridge partners A.n and B.(n+4), and the two
endpoints behind those. Both directions and both classes run at once. Every
mPacket on the link and towards the endpoints is built byte for byte, so
tags, FCS, mCRC and stomp codes are exact, and the endpoints check every
delivered byte against the frame contents of the interface document. The
timing is the model's own. We count time in byte times (8 ns) and jump from
event to event, so a run of 40,000 frames takes seconds.

The checker judges a two-card testbench trace against its stimulus without
any timing. The model writes its own trace in the same format, and CI runs
the checker over it for every `tests/cases/pair_*.stim`.

| Command | What it does |
|---|---|
| `python3 -m llr simulate STIM --trace OUT` | run the model, write the predicted trace, print deliveries, flips, replays and losses |
| `tools/llr_check.py --stamp WHEN STIM TRACE` | WHEN is `start` or `end`, the point of an mPacket at which its trace line is stamped; print each broken rule and `N passed, M failed`; exit 1 on any violation, 2 when the files cannot be read |
| `make test-refmodel` | model and checker over the pair stimuli, and the checker against `checker_bad_*.trace` (about 2 s) |
| `make error-rates` | regenerate the error-rate section of the specification (about a minute, outside CI) |
| `python3 -m llr badcases --write` | regenerate the checker's bad traces from the model |

## What the model covers

The model follows the receive rules, NAK and go-back-N replay, the replay
and NAK timers, ring admission per class (1,024 words, 128 frames), the
ingress queues with their PAUSE threshold (640 words) and resume level (512
words), refusal for room with `noroom` NAKs, PAUSE and the tag's `resume`
bit in both directions, the
transmit merge with the 60-byte, 64-byte and 4-byte rules and the
continuation buffering rule, stomp acceptance and propagation, control
frames cut short by data, and resync with INIT, epoch and echo.

A port in resync drops every data frame it receives without asking for a
NAK, and sends only INIT, INIT answers and PAUSE. Its replay timer is
restarted on expiry without counting, because the INIT exchange rewinds the
ring. The replay timer of a paused transmitter is held and runs on from
where it stopped when the pause ends.

Resets are modelled as follows:

| Statement | What the model does |
|---|---|
| `reset X core`, `reset X pll` | every port of card X in the pair stops at once (the mPacket on the wire ends short), loses its ring, queues and receive state, and takes no frame until the reset ends. Each link port then enters resync with `lost` set, the epoch moving on only from normal operation or while `lost` is clear, and clears its recorded peer epoch. The endpoint sends again the frame it was sending at the reset |
| `reset X rxN` | frames arriving at port N during the reset are lost on the wire, with no change of link state. On an endpoint port the frame in progress fails, so it is stomped downstream, and the endpoint sends it again |
| `reset X host` | no effect on frames |

The endpoint links are not modelled as LLR links. After a reset an endpoint
port takes and sends frames again 96 byte times after the reset ends, which
stands for the INIT exchange on that link.

It does not model the switch image, oscillator error (`ppm` is read and
ignored), bit errors on the endpoint links, or the transmit serializer. Endpoints send whole frames in the order of their nominal
times and are held back only by the room in their ingress queue, which
stands for the endpoint link's own flow control. The model's constants are
a wire delay of 125 byte times each way, 24 byte times from a byte's arrival
to its earliest departure on the partner port, and 4 byte times for the
tag decision.

A flip statement counts byte B over the bytes that follow the SMD (and frag
count) in each mPacket of the frame, check bytes included. For an
unfragmented frame that is the tag, DA to payload and FCS. In a fragmented
frame the mCRC of each fragment takes its four places, so `byte=61` of a
frame whose first fragment carries 60 bytes hits that fragment's mCRC.

## Decisions where the specification is silent

* A port in resync still finishes a bulk frame that was open when it entered
  resync, as a paused port does. The continuation is part of a frame already
  started, and leaving it open would hold the bulk stream of the peer's
  partner port.
* On entry to resync a port drops the NAKs it had asked for and sends no
  NAK until it leaves. The INIT exchange rewinds the peer to our `acked`
  numbers, which covers every NAK.
* The acks of a control frame are applied only once its FCS has passed, and
  for an INIT with `lost` after the renumbering. The answer to an INIT is
  asked for before anything else is done with it, so that no ACK or data
  frame can go out ahead of it.
* A stomped frame is accepted at any length. A sender whose own input failed
  in mid-frame can close the frame only where its data ended, and a receiver
  that NAKed such a frame would get the same short stomp on every replay.
* After a reset the INIT echo field carries 0 until the peer's first INIT
  is recorded.
* Ingress-queue words are reserved when a frame is admitted and come free as
  the partner transmitter reads them.
* PAUSE frames carry source address 00:00:00:00:00:0n (the `MAC_LO` and
  `MAC_HI` reset values plus the port) and an FCS over tag and PAUSE frame.
* A port sets `resume` in its tags while its PAUSE state is off, as the card
  does, and owes a resume only when a PAUSE started in the last period of
  the state. The resume ACK is cut for data like any standalone ACK.
* The merge closes a fragment where its data are missing when it needs
  them. The card also closes one where its bulk buffer has just caught up
  with its input, which depends on cycle timing that the model does not
  have, so the two can place such a cut differently.

## Trace lines the model writes

The model writes class as `bulk` or `express`, control-frame flags as names
joined by `+` (`flags=resync+lost`, `flags=0` for none), the epoch in the
`seq` field of INIT lines and `class=control` on flip lines of control
frames. Every data line carries `bytes=F`, the frame bytes of that mPacket
between SMD (or frag count) and its check bytes, because the fragment rules
cannot be checked without it. An mPacket cut short by a reset is written as
`frag=whole` (or `frag=last` for a continuation) with `end=bad` and the bytes
that left before the reset. The checker reads flags as names or as a
number (noroom 1, lost 2, resync 4) and needs `bytes=` on every fragment of
a preempted frame.

## Checker rules

| Rule | Checked on | Fails when |
|---|---|---|
| `parse`, `end`, `time` | every line | a line does not parse, the trace does not close with one `end`, or time runs back |
| `assert` | assert lines | any assert line is present |
| `send` | send lines | a sent frame is not in the stimulus, has the wrong length, is sent twice, or a stimulus frame is never offered |
| `bytes`, `deliver` | deliver lines | `ok=0`, or the frame is not in the stimulus, or has the wrong length |
| `once` | all frames | a sent frame is never delivered, or is delivered twice |
| `order` | deliver lines | a flow delivers a frame after one that was sent later |
| `flow` | flows | a flow delivers nothing |
| `sequence` | data frame starts | the first frame of a class is not 0, or a new number skips ahead |
| `replay` | data frame starts, NAK lines | a rewind goes to a number the peer never NAKed or acked, or a NAK for a sent frame is never followed by a start of that number |
| `ack` | every tag | an ack falls back, or passes the frames the peer has started (for an endpoint port, the frames it offered) |
| `fragment` | data lines | an express frame is fragmented, two bulk frames are open at once, an mPacket carries under 60 frame bytes, a split is not on a multiple of 4, the fragments do not add up to the length, or `bytes=` is missing |
| `check` | every line | a port sent `end=bad`, except for an mPacket that started up to 12.5 us before a core or PLL reset of its card |
| `stomp` | flips on the link | a frame that the receiver admitted and that then failed (or arrived stomped) has no stomped frame of its class and length downstream (a copy cut short by a reset counts as stomped) |
| `resync` | data frame starts | a link port starts a data frame while in resync, that is after its first INIT with `resync` set, or after a reset of its card, and before an INIT from its peer that reached it |
| `reset` | deliveries | frames lost or delivered twice do not fit a core or PLL reset, as below |

Around a core or PLL reset the checker allows, per flow and per reset, one
run of consecutive frames that are never delivered and one block of frames
delivered a second time. Every frame of the lost run must have been sent
before the reset began, and the first frame after the run must not have been
delivered before it. The repeated block must start after the reset began,
repeat every frame delivered so far from its first frame on, in order, and
finish before any new frame of the flow is delivered. Anything else lost or
repeated fails `once`.

The sequence, ack and replay rules start again at a reset. Every port of the
reset card numbers from zero, and the peer numbers from zero after its first
INIT that follows the first INIT with `lost` and a new epoch. Until then the
peer's acks are not held to the window, because they still count frames
from before the reset.

The checker recomputes no CRC. Whether a flipped frame was admitted is
rebuilt from the lines it can see: a flip in the tag drops the frame, and the
receiver's expected number follows the frame starts and is reset by each of
its NAK and INIT lines. A refused frame is recognised by the next NAK, which
carries `noroom` and its number.

Known weaknesses:

* A frame that starts between a refusal and its NAK, or while a repeated NAK
  is in flight, can be judged wrongly, and a flip in it then asks for a stomp
  that is not due, or misses one.
* Around a clock stop the receiver's state is unknown from 13 us before the
  stop until its next NAK or INIT after it. Flips in that window are listed as
  not judged.
* A rewind on a port that faces an endpoint is accepted only to a number that
  was flipped on that port, because the endpoint's NAKs are not in the trace.
  Rewinds by replay timeout there are not checked.
* The end of a resync is estimated as the first INIT from the peer that
  starts no earlier than 2 us before the port's first INIT of that resync, is
  not flipped and does not meet a stopped clock. The real end can be later,
  so a data frame just after the estimate is not caught.
* A port in resync that takes a data frame is not caught unless the frame is
  then delivered twice, because admission is not in the trace.
* The repeated block and the lost run are bounded by the flow order, not by
  the ring and queue sizes, so a loss of more than a ring and its queues at
  one reset would pass.
* After a reset the acks of an endpoint port are checked only for falling
  back, because the endpoint sends again frames that have no new send line.
* A receive-domain reset makes the receiver state unknown like a clock stop,
  so flips near it are listed as not judged.
* The switch image is refused, because the checker knows only the bridge
  topology.

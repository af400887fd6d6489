# Checks of the transmit path and how each one was seen to fail

The CI stage `test-tx-unit` lints `tx_path` with Verilator (`-Wall`) and runs twelve Icarus tests of tb/unit/tx/tb_tx_path.v. It then runs the self-test of the checker and judges every log with tb/unit/tx/check_wire.py. A run of the whole stage takes about 60 s. `make tx-mutants`, outside CI, plants 29 bugs in copies of tx_path.v and requires each to be caught.

## Unit tests

| Test | What it drives |
|---|---|
| `sizes` | every length 64 to 71, 100, 127 to 129, 255 to 257, 511, 1000, 1499, 1500, 1517 to 1522 and 12 random lengths, in both classes, one frame at a time, sources at full rate and at line rate, acks moving |
| `gap` | 40 bulk frames back to back with 30 express frames at random times, so every gap must be exactly 12 bytes |
| `preempt` | bulk frames of 128, 200 and 1,522 bytes, each with an express frame arriving at every cycle from 8 bytes before the first tag byte to 124 bytes after it (201 pairs) |
| `continuation` | input stalls during our own express frame, a continuation that must wait for 15 words, one running dry, and one frame preempted five times (frag count wraps) |
| `dry` | bulk data running dry at a legal point, at an illegal point for longer than `STALL_CYCLES` (stall stomp), briefly at an illegal point, before the last word, and an express stall |
| `stomp` | bad last words on express, bulk, a fragmented bulk frame and a 64-byte bulk frame |
| `control` | NAK, INIT, PAUSE, express and bulk all asked for during an express frame, then NAK cutting bulk, NAK waiting for express, PAUSE waiting for bulk, INIT cutting bulk, standalone ACKs |
| `cut` | an express frame arriving at each of 13 cycles of a standalone ACK, a bulk frame cutting a NAK, an express frame cutting an INIT |
| `coming` | a `frame_coming` pulse during an ACK with its frame 10 cycles later, a pulse during a NAK with no frame after it, a data frame during the restarted NAK and another during the NAK after that, and a pulse during an ACK while paused followed by a NAK request |
| `pause_tx` | `xoff` held over three repeat periods with traffic, then a short pulse |
| `pause_rx` | received PAUSE of 10, 20, 100 and 0 quanta against both classes and an open bulk frame |
| `reset` | a reset in the middle of an express frame that preempted a bulk frame, frames offered in the last reset cycle, then NAK and PAUSE traffic |

## Checker rules

The checker rebuilds the byte stream from the serializer words. It splits the stream into mPackets and checks the following:

* preamble, SMD and frag count codes
* tag CRC, type, class against SMD, length, NAK and INIT fields against the request, and acks against the values offered when the tag was loaded
* FCS, mCRC or stomp code of every frame and fragment, with a stomp only where the last word was bad or a stall stomp was expected
* the data bytes against the generator, in order per class
* Clause 99 sizes (60 bytes before an mCRC, 64 left, 64 in a final fragment) and splits at 4-byte multiples
* frame count and frag count sequences, and one open bulk frame at a time
* a gap of at least 12 bytes, and exactly 12 before a frame that was already waiting
* start within two cycles on an idle transmitter
* no legal point passed while express, NAK or INIT waited, and no mCRC without one of them or an empty buffer
* 15 words or the rest of the frame buffered at every continuation
* cut only when a new data frame appeared, and never a control byte after it
* cut at the next slot after a `frame_coming` pulse that came outside PAUSE (the last control word no later than one cycle after the pulse), a NAK cut by a data frame never cut again and one cut by a pulse still cut by the next data frame, and no ACK or NAK started in the 16 cycles after such a pulse
* no data frame started while paused
* counter pulses against the wire, `nak_sent` and `init_sent` once per whole frame, `waiting_for_last` and serializer underruns only where the test allows them
* no transfer accepted in reset, and a log that is complete and fully understood

A missing log, an unknown record, a missing END or a test with no known checks is a failure.

## Results

| Run | Result |
|---|---|
| `make test-tx-unit` | 12 of 12 tests pass, 25 of 25 checker self-tests pass |
| `make tx-mutants` | 29 of 29 planted bugs caught |
| `make tx-ooc`, seeds 1 to 4 | met, 103.28 to 108.32 MHz (see ooc.md) |

## Each check seen to fail

The checker self-test (tb/unit/tx/test_check_wire.py) spoils a good log in one way per case and requires the named check to fail. Its first output lines were:

| Bad input | Check that failed and what it printed |
|---|---|
| tag CRC byte flipped | `[tag] tag CRC wrong at cycle 52: 180064000000004b` |
| FCS bit flipped | `[check] express frame at cycle 52 ends with 25afa28e, no FCS, mCRC or stomp` |
| data byte changed, FCS made good again | `[content] express frame 104 length 68 has wrong bytes` |
| header sequence changed | `[order] express frame sent as seq 100 length 64, expected seq 101 length 64` |
| first fragment shortened to 56 bytes | `[fragments] fragment at cycle 52 has 56 bytes before its mCRC` |
| SMD-S code changed | `[fragments] frame count 2 after 0 at cycle 599` |
| gap word removed | `[gap] 8 idle bytes before the mPacket at cycle 432` |
| gap word added before a waiting frame | `[gap] 16 idle bytes before cycle 432 in back-to-back traffic` |
| offer logged three cycles early | `[latency] frame offered at cycle 790 on an idle transmitter started at cycle 794` |
| offered ack changed | `[acks] tag at cycle 2372 carries acks 1/5, offered (8, 5)` |
| express offer moved 30 cycles earlier | `[preemption] bulk 98 passed a legal point at cycle 82339 with express waiting` |
| express offer moved 400 cycles later | `[preemption] bulk 98 closed at cycle 82370 with data in hand and nothing waiting` |
| bulk input words logged 100 cycles later | `[continuation] bulk 1 continued at cycle 288 with 1 words buffered and 221 to go` |
| offer behind a cut ACK removed | `[cut] short at cycle 101 cut without a data frame or after its next byte` |
| offer added inside a whole ACK | `[cut] ack at cycle 801 went on after a data frame appeared at cycle 803` |
| PAUSE received logged before a start | `[pause] express frame started at cycle 196 while paused` |
| port number changed | `[pause] PAUSE body at cycle 102 is 0180c2000001...` |
| `tx_stomped` pulse removed | `[counters] tx_stomped pulsed 4 times, wire shows 5` |
| NAK request field changed | `[tag] NAK tag 0800123a, expected 0800124a` |
| `nak_sent` pulse removed | `[control] 3 whole nak frames, 2 nak_sent pulses` |
| `waiting_for_last` and underrun records added | `[waiting] waiting_for_last asserted 1 times, first at cycle 20` and `[underrun] serializer ran empty inside a frame at cycle 21` |
| bad flag set on a last word | `[stomp] express frame 100 should have been stomped` |
| log cut in half | `[testbench] log has no END record, the simulation did not finish` |
| unknown record | the checker stops with `line 6 not understood` |

The test-specific rules failed on planted RTL bugs (`make tx-mutants`):

| Planted bug | Test | Caught by |
|---|---|---|
| fragment minimum 56 bytes | preempt | `[fragments] fragment at cycle 52 has 56 bytes before its mCRC` |
| 32 bytes left allowed | preempt | `[fragments] fragment at cycle 7108 leaves 60 bytes` |
| continuation after 8 words | continuation | `[continuation] bulk 1 continued at cycle 274 with 8 words buffered and 221 to go` |
| mCRC inverts the lower half of the CRC instead of the upper | preempt | `[check] bulk frame at cycle 52 ends with f0a7101e, no FCS, mCRC or stomp` |
| gap of 8 bytes | gap | `[gap] 8 idle bytes before the mPacket at cycle 132` |
| no cut | cut | `[cut] ack at cycle 101 went on after a data frame appeared at cycle 102` |
| cut NAK sent before the data frame | cut | `[cut] cut frame at cycle 2061 not followed by a data frame after 12 bytes` |
| half the PAUSE time | pause_rx | `[pause] express frame started at cycle 262 while paused` |
| NAK waits for PAUSE | control | `[priority] sequence ['express:fcs'], expected [...]` (the two wait for each other until the time limit) |
| acks from the last tag instead of the current ones | sizes | `[acks] tag at cycle 2372 carries acks 0/5, offered (1, 5)` |
| frag count steps by 2 | continuation | `[fragments] frag count 2, expected 1 at cycle 3578` |
| `waiting_for_last` only on a stall stomp | dry | `[dry] class 0 frame 3: waiting_for_last stayed low` |
| `tx_bytes` loses bit 10 | sizes | `[counters] tx_bytes adds 35758, wire shows 47022` |
| bad last word sent with FCS | stomp | `[stomp] bulk frame 1 should have been stomped` |
| NAK does not preempt bulk | control | `[preemption] bulk 2 passed a legal point at cycle 1101 with nak waiting` |
| ready while in reset | reset | `[testbench] R 269 transfer accepted in reset` |
| PAUSE received ignored | pause_rx | `[pause] express frame started at cycle 152 while paused` |
| bytes after the first of a short last word not folded into the CRC | sizes | `[check] express frame at cycle 342 ends with 69481831, no FCS, mCRC or stomp` |
| check word loaded while the tail is still being folded | sizes | `[check] express frame at cycle 342 ends with 69481831, no FCS, mCRC or stomp` |
| continuation starts from a fresh CRC instead of the saved one | preempt | `[check] bulk frame at cycle 140 ends with 099d45ac, no FCS, mCRC or stomp` |
| idle fill leaves the credit one byte high | sizes | `[latency] frame offered at cycle 715 on an idle transmitter started at cycle 718` |
| full credit taken for a three-byte last word | sizes | `[latency] frame offered at cycle 20193 on an idle transmitter started at cycle 20196` |
| `frame_coming` ignored | coming | `[cut] ack at cycle 101 went on after a frame_coming pulse at cycle 103` |
| a cut for a pulse uses up the NAK's one cut | coming | `[cut] nak at cycle 421 went on after a data frame appeared at cycle 425` |
| pulse taken while paused | coming | `[cut] short at cycle 683 cut without a data frame or pulse, or after its next slot` |
| NAK not held after a pulse | coming | `[coming] nak started at cycle 411, within 16 cycles of the pulse at cycle 403` |
| ACK not held after a pulse | coming | `[coming] ack started at cycle 111, within 16 cycles of the pulse at cycle 103` |
| hold of 8 cycles | coming | `[coming] ack started at cycle 113, within 16 cycles of the pulse at cycle 103` |
| hold of 24 cycles | coming | `[coming] NAK started again [25] cycles after the pulse, expected 17` |

With the first of these mutants the testbench waited for ever for a NAK that was never cut, and the mutant run stopped on its 600 s limit. The waits of `coming` now give up after 2,000 cycles and write an `F` record, which the checker counts as a failure. Three older mutants (no cut, NAK waits for PAUSE, NAK does not preempt bulk) were rewritten for the renamed lines and are caught as before.

The first mutant run caught 13 of 16. The missed three showed weak tests, and each test was fixed:

* In `control`, the NAK was requested in the same cycle as `xoff`, so PAUSE was never pending at the decision. Everything is now asked for during an express frame.
* No frame had more than one continuation, so a wrong frag count step went unseen. The `continuation` test now preempts one frame five times.
* `dry` only asked that `waiting_for_last` rose at all. It now checks, frame by frame, that the flag rises exactly in the frames whose data stalled. The near-end stall was also lengthened from 30 to 80 cycles, so that it outlasts the bulk buffer.

The margin check in tb/unit/tx/ooc_margin.py failed on a report edited to 80 MHz (`clk: 80.00 MHz against 83.33 MHz required, MISSED`), on a report without an fmax section (`no fmax section`), and on a stat file without a LUT4 line (`no LUT4 or TRELLIS_FF count`).

## Early cut, before and after

The `frame_coming` input was added without changing what the transmit path does when it stays low. Every log of the eleven older tests, run on the committed tx_path.v with the committed testbench and on the new one with the new testbench, is byte for byte the same (`cmp` of all eleven `tx.log` files, 1,341 to 85,926 lines each).

| `coming` case | Measured |
|---|---|
| pulse during an ACK (cycle 103) | last ACK word at cycle 103, idle from 105, frame offered at 115 started at 116 |
| pulse during a NAK, no frame | NAK cut after its SMD, started again 17 cycles after the pulse, the first cycle outside the hold |
| data frame during the restarted NAK | NAK cut, frame sent, the next NAK sent whole although a frame arrived two words into it |
| pulse during an ACK while paused | ACK sent whole, NAK asked for one cycle after the pulse started at the end of the ACK |

The bridge image ties `frame_coming` to zero and leaves the DA marker unconnected. `make test-tb BUILD=build/h15 TB_JOBS=4 TB_CASE_LIMIT=900` was run on two copies of one working tree, one with the marker, the tap, the fabric pulse and this transmit path (and the port and top wiring for them), and one with those files as committed. Both ended with `test-tb: 31 passed, 0 failed, 4 known misses`, the summary lines of all 35 cases were the same apart from wall time, and all 35 traces were byte for byte the same (`cmp`). The bridge's behaviour and cycle timing are therefore unchanged on these cases.

## Caught-up close and the resume bit

Two changes followed the errored rate runs. The merge now closes a bulk fragment that has caught up with its input after an upstream cut (fault 1 below), and tags carry the `resume` bit in place of the PAUSE with zero quanta (fault 2).

Fault 1 is not reached by the unit tests, whose sources never pause inside a bulk frame that runs with one word in hand. A first version of the rule, which closed only where the buffer had run empty, broke `sizes` when it was widened to one word in hand without the input pause, because the line-rate source of the unit test keeps only one word in the buffer (`[preemption] bulk 4010 closed at cycle 1780 with data in hand and nothing waiting`). The rule is covered by the two-card case `tb_nak_cut_backlog`, which failed on the RTL before the change:

    790294400 assert tx_underrun tb_top.card_b.g_port[4].u_io.u_rgmii_tx.tb_watch ran empty inside an mPacket
    790300400 assert tx_bad_end B.4 bulk seq 106

and passes with it (`python3 tools/run_tb.py --build build/tb tests/cases/tb_nak_cut_backlog.stim`, 243 frames sent and delivered, 0 asserts). B.4 now sends that frame as a first fragment of 800 bytes, cut where its input was cut, and a last fragment of 547 bytes.

For fault 2 the checker (tb/unit/tx/check_wire.py) gained two rules:

* every tag but a PAUSE tag carries `resume` equal to `!xoff` in one of the three cycles before its first tag word reached the serializer, and a PAUSE tag carries it clear;
* in `pause_tx`, after each fall of `xoff` the first frame that is not a PAUSE is a whole ACK with `resume` set, and every PAUSE has 256 quanta.

`control` expects a resume ACK where it expected a PAUSE with zero quanta before, and `pause_received` counts only pulses with nonzero quanta. Each new rule was seen to fail on one planted change of tx_path.v, `make test-tx-unit BUILD=/tmp/s4h2_mut1` and `/tmp/s4h2_mut2` on a copy of the tree:

| Planted change | What the stage printed |
|---|---|
| `resume = 1'b1` | `[resume] tag at cycle 266 has resume 1, xoff was 1` |
| owed resume cleared whenever `xoff` is low | `[pause] no ACK with resume after xoff fell at cycle 3010` |

With both changes `make test-tx-unit` passes 12 of 12 tests and 25 of 25 checker self-tests, and `make tx-mutants BUILD=build/s4h2` catches 29 of 29 planted bugs once the original line of `coming_no_ack_hold` follows the new `ack_ready`.

The two-card bench checks the new rules at the pins. The wire monitor fails a PAUSE with zero quanta (`pause_zero`) and a PAUSE tag with `resume` set (`pause_resume`) on any link, inside reset and clock-stop windows too, because neither is ever legal. It also ends the pause that it books for a port (`paused_until`, used by the latency check) when a tag with `resume` reaches that port intact. An endpoint ends its own pause on such a tag, sets the bit in its tags except while its own PAUSE holds the peer, turns a stimulus PAUSE with zero quanta into a resume, and fails a data frame that its peer started more than 400 ns after our PAUSE arrived and before it ran out or was resumed (`paused_start`). Three planted faults of the endpoints were caught by `make test-tb-harness BUILD=build TB_JOBS=4` with these rows added to `TB_HARNESS_PLANTS`:

| Plant | What the bench printed |
|---|---|
| `plant_pause_zero`, the old PAUSE with zero quanta | `CAUGHT tb_harness_stall+plant_pause_zero: 80646000 assert pause_zero B.0 PAUSE with zero quanta` |
| `plant_resume_any`, every good tag taken as a resume | `CAUGHT tb_harness_stall+plant_resume_any: 22320000 assert paused_start B.4 express seq 5 started 1548 ns into our PAUSE` |
| `plant_pause_resume`, `resume` set in the PAUSE tag | `CAUGHT tb_harness_stall+plant_pause_resume: 20646000 assert pause_resume B.0 PAUSE tag with resume set` |

The first try of `plant_pause_zero` was missed, because `pause_zero` was then an ordinary transmit check and `tb_harness_stall` stops a clock at 30 us, which makes both cards quiet until 250 us. Both PAUSE checks now ignore the quiet windows.

## Not checked

* `ser_ready` low. The serializer model keeps it high except when its FIFO fills, which pacing never causes, so backpressure from the serializer has not been exercised.
* The two-cycle start (the credit short in the header cycle) was never hit. Every measured start took one cycle.
* That a continuation starts as soon as its 15 words are in. This is only covered indirectly, by the exact-gap rule of `gap`.
* Traffic before the reset in `reset` is not judged. The checker starts afresh at the reset.
* The generator and CRCs are our own (`zlib` and a CRC-8 loop). The reference model `llr` was not used, because it was not there when the tests were written. Its mCRC convention is the same as ours.
* No four-state X run, no line coverage, no Verilator run of these tests, no netlist simulation.
* A pulse during an INIT or a PAUSE, a pulse during a bulk frame, and two pulses inside one hold are not driven. A pulse that arrives in the same cycle as a data frame is not driven either.
* Out-of-context timing (`make tx-ooc`) was not run again after `frame_coming` was added, nor after the caught-up close and the resume bit.
* No unit test drives a cut resume ACK, a PAUSE dropped because `xoff` fell before it started, or a bulk output that catches up with its input.
* No check fails a card that stays paused after a tag with `resume` reached it. A receive MAC that ignored the bit would only delay frames, by up to 131 us, and only the latency check and the rate figures would show it. The receive unit tests (tb/unit/rx) send no tag with the bit set.
* The bit itself follows `xoff`, the hysteresis state of the queues, so it is also set while a queue climbs from the resume level to its threshold. No check compares it with the queue levels.

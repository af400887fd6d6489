# Checker seen to fail on bad inputs

Each rule of `tools/llr_check.py` and each check of `make test-refmodel` was
run once on an input with one planted fault. Every fault was caught. The
three committed cases are the ones the stage keeps checking; the others were
planted in scratch copies of the model's own traces under
`build/refmodel/plant/`, run once, and are not kept.

## Committed bad traces

Each trace is the model's prediction for its stimulus with one edit, made by
`python3 -m llr badcases --write`. `make test-refmodel` requires the checker to
reject each, and also fails when a committed trace no longer matches what the
model and its edit give.

| Case | Planted | What the checker printed |
|---|---|---|
| `checker_bad_swap` | deliveries of bulk frames 2 and 3 of A.0 to B.4 exchanged | `FAIL line 45: order: frame 2 of A.0 to B.4 bulk delivered after a later frame of its flow` |
| `checker_bad_late_replay` | the replay of bulk seq 2 from A.4 removed, so go-back-N starts at seq 3 | `FAIL line 48: replay: A.4 bulk replay starts at seq=3, which was neither NAKed nor acked by the peer` and `FAIL line 30: replay: NAK from B.0 for bulk seq=2 is never followed by a replay from A.4` |
| `checker_bad_short_fragment` | first fragment of A.4 bulk seq 6 made 59 bytes (a 63-byte mPacket), its last fragment one byte longer | `FAIL line 120: fragment: first fragment of seq=6 carries 59 bytes, under 60 (mPacket under 64 bytes)` |

| `checker_bad_data_in_resync` | the three mPackets of B.0 bulk seq 10 moved to 2 us after the first INIT with `resync` set from B.0, while B.0 is still in resync (same stimulus as `pair_clock_stop`) | `FAIL line 105: resync: B.0 starts bulk seq=10 while in resync, before an INIT from A.4 could end it` |

Each run ended with `llr_check: N passed, M failed` and exit code 1
(372 passed and 1 failed for the swap, 375 and 2 for the late replay, 2,435
and 1 for the short fragment, before the model's replay timer fix moved the
figures slightly, and 2,697 passed and 1 failed for the data frame in
resync).

## One fault per rule

| Rule | Planted fault | Result | First line printed |
|---|---|---|---|
| parse | a line with an unknown event | caught | `line 6: parse: unknown event 'wibble': 123 wibble A.4` |
| end | end line removed | caught | `end: the trace does not finish with an end line` |
| assert | an assert line added | caught | `line 11: assert: latency_600 frame took 640 ns` |
| time | two lines swapped so time runs back | caught | `line 5: time: time 200000 runs back from 904000` |
| send | one send line removed | caught | `send: frame 7 of A.0 to B.4 bulk was never offered` |
| bytes | a deliver line with ok=0 | caught | `line 67: bytes: frame 4 of A.0 to B.4 bulk delivered with wrong bytes 00` |
| once | one deliver line removed | caught | `once: frame 9 of A.0 to B.4 bulk was sent but never delivered` |
| once | one deliver line doubled | caught | `line 124: once: frame 9 of A.0 to B.4 bulk delivered twice` |
| flow | every delivery of one flow removed | caught | `flow: flow B.4 to A.0 express delivered nothing` |
| order | two deliveries of one flow exchanged | caught | `line 149: order: frame 3 of A.0 to B.4 express delivered after a later frame of its flow` |
| sequence | A.4 bulk seq 20 sent as 21 | caught | `line 220: sequence: A.4 bulk seq=21 skips ahead of 20` |
| ack | B.0 ack_b dropped back to 3 | caught | `line 544: ack: B.0 ack_b=3 falls back from 49` |
| ack | B.0 ack_e set to 900, past what A.4 sent | caught | `line 54: ack: B.0 ack_e=900 passes the 2 frames sent the other way` |
| replay | replay of A.4 bulk seq 3 removed | caught | `line 90: replay: A.4 bulk replay starts at seq=4, which was neither NAKed nor acked by the peer` |
| fragment | first fragment of 56 bytes (mPacket of 60) | caught | `line 119: fragment: first fragment of seq=6 carries 56 bytes, under 60 (mPacket under 64 bytes)` |
| fragment | split at 1406, not a multiple of 4 | caught | `line 216: fragment: split of seq=12 at 1406 is not a multiple of 4` |
| fragment | bytes= field removed from a first fragment | caught | `line 119: fragment: first fragment of seq=6 has no bytes= field, so its size cannot be checked` |
| check | A.4 data line with end=bad | caught | `line 82: check: A.4 sent a data mPacket with a bad check code` |
| stomp | the stomp at B.4 after a payload flip turned into fcs | caught | `line 140: stomp: A.4 bulk seq=8 len=100 was flipped after admission, but B.4 never stomps a frame of that length` |

While the checker was written it also flagged correct model traces twice.
It closed an open bulk frame at the end of any whole frame, so an express
frame between two fragments made the next fragment an orphan, and it applied
the ack rule to continuation lines, whose ack fields repeat the frame's old
tag. Both were checker faults and were fixed: the open frame is kept until
its last fragment, and acks are judged only on lines that carry a tag.

## Resync and reset rules

The `resync` and `reset` rules and the reset exemptions of `check` were added
with the update to the current link protocol rules. The faults below were
planted in scratch copies under `build/refmodel/plant/`, in the model's trace
of `pair_reset_core` or in the model itself, and run once.

| Planted | Result | First line printed |
|---|---|---|
| the last delivery of B.4 to A.0 bulk removed, a frame sent long after the reset | caught | `once: frame 59 of B.4 to A.0 bulk was sent but never delivered` |
| two deliveries before the reset removed (frames 1 and 4 of B.4 to A.0 bulk) | caught, both | `once: frame 1 of B.4 to A.0 bulk was sent but never delivered` |
| one delivery before the reset removed, with later frames delivered before the reset | caught | `once: frame 2 of B.4 to A.0 bulk was sent but never delivered` |
| a delivery before the reset doubled | caught | `line 37: once: frame 2 of B.4 to A.0 bulk delivered twice` |
| the two repeated deliveries after the reset exchanged | caught | `line 147: once: frame 5 of B.4 to A.0 bulk delivered twice` |
| `end=bad` on an A.4 data line 70 us after the reset | caught | `line 341: check: A.4 sent a data mPacket with a bad check code` |
| model: a port in resync may start data frames | caught in 6 of 25 stimuli | `line 107: resync: B.0 starts bulk seq=10 while in resync, before an INIT from A.4 could end it` (`pair_clock_stop`) |
| model: a port in resync takes data frames | not caught | all 25 pair and counterexample stimuli passed |

The last plant is the rule that the counterexample `model_resync_drops_data`
was written for. It shows only as a frame delivered twice, which needs a
frame numbered before a reset to reach the receiver after it. The wire of
the stimuli cannot duplicate a frame, and the replay in that stimulus does
not line up, so the checker has no trace on which to see it. It is listed
as a weakness in the README.

Two parts of the `reset` rule were not seen to fail on their own: the limit
of one lost run per flow and reset (no trace of `pair_reset_core` had two
runs of frames sent before the reset and delivered after it), and a repeated
block that stops before reaching the newest delivered frame.

While the rules were written the checker flagged correct model traces three
times. It cleared the acks and NAKs of a reset port instead of those of its
peer, so a replay justified before the reset was refused, and it did not
count 0 among the acks a port starts with, so a replay timeout before any
ack (`model_replay_ack_during_replay`) was refused. A frame cut short by a
reset downstream also asked for a stomp. All three were checker faults and
were fixed.

## Other checks

| Check | Planted | Result |
|---|---|---|
| `make test-refmodel` | a model whose `rewind` goes to one number past the NAKed one | stage failed, exit 2: `FAIL pair_flip_data: 3 model rules and 565 checker rules broken`, five stimuli failed in all, `refmodel: 6 failures` |
| model self-check (every frame failed on the link is sent again) | rewind and replay timer switched off | `A.4 never replayed bulk seq=3 after it failed at B.0` |
| known-miss list | `pair_line_rate`, which passes, listed as a known miss | `FAIL pair_line_rate: listed as a known miss but it failed otherwise or passed` |
| bad-trace freshness | one committed bad trace edited by hand in a scratch copy | `... checker_bad_swap.trace differs from what the model and its edit give now`, exit 1 |
| missing input | `llr_check.py` on a stimulus that does not exist | `llr_check: [Errno 2] No such file or directory`, exit 2 |
| error-rate run | none planted | the run fails when a point loses a frame, delivers out of order or breaks the replay rule; this path was exercised only through the model self-check above |

## Reset allowances

A reset of a card's core or PLL clears the link state of every port of the
card, and the specification (Link protocol, Resync, last paragraph) lets the
frames held in the ring and ingress queues at the reset be lost and the
frames taken but not yet acked be delivered a second time. Nothing else may
be lost or repeated. The checker grants this only around a reset that it can
see on the wire, and each allowance has a bound.

| Allowance | Bound in the checker | Why |
|---|---|---|
| reset counted at all | every linked port of the card on the trace sends an INIT with `lost` within 2 us of the reset's end | a port whose link state was reset enters resync with `lost` and sends INIT at once. 2 us covers reset release, PLL relock and one INIT. A reset without it gets no allowance, and an INIT with `lost` from a port that has sent data since its card's last reset fails rule `reset` |
| cut mPacket (`end=bad` or `cut`) | only the port's mPacket on the wire at the reset start. Core reset: it ends within 64 ns (8 byte times) of the reset start. PLL reset: it is the port's first line after the reset and ends by reset end + 2 us | TX_CTL goes low at the next tx_clk edge. A PLL reset stops tx_clk too, so the short end only reaches the wire when the clock returns |
| renumbering (numbers back to 0, acks back to 0) | only on an INIT with `lost` that the port could have answered: it ended before the answer began, and the answer began no later than the INIT's arrival (1 us of wire after its end), or the end of the mPacket the port then had on the wire, plus the gap and 0.5 us. The port has renumbered at its first tag whose acks fall back, at its first data frame that returns to seq 0 after the peer had acked frames of the old numbering, or 1.5 us after the last such INIT ended, whichever is first. An INIT is new when its epoch is 0 or differs from the last nonzero epoch recorded. An INIT with `lost` and no `resync` is taken within 2 us | INIT exchange steps 1, 2 and 4: the port renumbers on an accepted new INIT with `lost` and answers at once, after at most the frame in progress. An INIT whose answer was due before the answer seen was missed |
| leaving resync | only on an INIT from the peer that started after one of our INITs reached it, where ours started after the peer last lost its record of our epoch (its own reset, its stopped receive clock, or our card's reset) | INIT step 4: a port leaves resync when the echo equals its own epoch, and the peer can only echo an epoch it has received since it last cleared its record |
| NAK left unanswered | excused only if either end renumbers within 15 us after the NAK | the worst replay turnaround is 14.4 us (NAK and replay) |
| rewind | never below an ack that reached the sender at least 2 us before the replay | a rewind goes to a NAKed number or to the peer's acks, and an ack once applied frees the ring |
| lost frames | one run per flow and reset, all sent before the reset began, no later frame of the flow delivered before it, and inside the frames the card held: from the next receiver's last ack to the input port's last ack upstream. When the source endpoint is on the reset card, these are ranks from what the far card had acked to what the card had acked to the endpoint. When the destination is on it, they end at what the card's link port had acked | the frames held in the ring and ingress queues at the reset, and no others |
| repeated frames | one block per flow and reset, in order, ending at the newest frame delivered, starting no lower than the first frame the card had not acked upstream and ending below the first frame that had not yet left the card (source on the reset card) or that the sender had not yet sent (destination on it) | only frames taken but not acked may come again, under the new numbering, and a frame delivered once must have left the card before the reset |

### Bad traces

Each trace is a saved testbench trace (or, for `data_before_answer`, the
reference model's trace) with one line removed, moved or changed. The first
line of each says what was edited. The second line,
`# expect --stamp S: TEXT`, gives the stamp to check it with and the exact
violation that must appear. `make test-refmodel` runs
`tools/llr_check.py --stamp S` on each and fails unless the exit code is 1 and
a `FAIL TEXT` line is printed, so a trace rejected for another rule counts as
a miss. The four model traces above still go through `llr regress --bad`.

Some bases already fail on design faults of the cards (`tb_reset_core` and
`tb_reset_pll`: rules `resync` and `sequence` at lines 633 and 634;
`tb_r4_resync_causes`: rule `check` at line 308). The expected line of each
bad trace is the edited one, so those do not satisfy it.

| Case | Base and edit | Expected line (printed) | Other violations |
|---|---|---|---|
| `checker_bad_lost_no_reset` | `model_double_reset_refused`, the delivery of express frame 40 of A.0 to B.4 removed (sent long after both resets) | `once: frame 40 of A.0 to B.4 express was sent but never delivered` | none |
| `checker_bad_renumber_no_lost` | `tb_reset_core`, B.0 express seq=0 (frame 17 renumbered) moved from 97.35 us to 61.0 us, after card A's reset began and before any INIT with `lost` | `line 567: replay: B.0 express replay starts at seq=0, which was neither NAKed nor acked by the peer` | the moved tag's `ack_b=0` falls back and two later replays no longer line up (3 more), and the 3 of the base |
| `checker_bad_ack_no_reset` | `model_double_reset_refused`, a B.0 ACK at 1,144.9 us with `ack_e=0` instead of 14 | `line 360: ack: B.0 ack_e=0 falls back from 13` | none |
| `checker_bad_repeat_acked` | `tb_reset_core`, the repeat of express frame 17 of B.4 to A.0 after the reset made frame 16, which A.4 had acked | `line 655: once: frame 16 of B.4 to A.0 express delivered twice` | the 3 of the base |
| `checker_bad_cut_late` | `tb_reset_core`, the A.2 mPacket cut by the core reset ends at 61.0 us instead of 60.0064 us | `line 566: check: A.2 sent a data mPacket with a bad check code` | the 3 of the base |
| `checker_bad_cut_late_pll` | `tb_reset_pll`, the A.2 mPacket cut by the PLL reset ends at 82.5 us, after A.2's INIT and 2.5 us after the reset | `line 602: check: A.2 sent a data mPacket with a bad check code` | A.2's numbering, its two INITs with `lost` and its replay then fail as well (4 more), and the 3 of the base |
| `checker_bad_reset_unconfirmed` | `model_double_reset_refused`, A.4's INIT after the second reset with `flags=4` instead of 6 | `reset: card A reset at stimulus line 7, but A.4 sent no INIT with lost within 2 us of its end, so no loss, repeat or renumbering is allowed for it` | the losses, renumbering and later `lost` INITs of that reset (7 more) |
| `checker_bad_data_before_answer` | model trace of `pair_reset_core`, B.0 express seq=0 moved from 33.56 us to 33.0 us, between A.4's INIT with `lost` and B.0's answer | `line 96: resync: B.0 starts express seq=0 after taking an INIT with lost and before its answer at line 97` | none |
| `checker_bad_resync_exit` | `tb_reset_core`, A.4 bulk seq=0 moved from 99.05 us to 85.0 us, after B.0's INIT of 76.8 us (sent while B.0 held no record of A.4's epoch) and before B.0's INIT of 92.8 us | `line 608: resync: A.4 starts bulk seq=0 while in resync, before an INIT from B.0 could end it` | A.4's next INIT with `lost` then follows data (1 more), and the 3 of the base |
| `checker_bad_nak_unanswered` | `tb_r4_resync_causes`, the replay of A.4 bulk seq=9 at 65.17 us removed, 337 us before card B's reset | `line 507: replay: NAK from B.0 for bulk seq=9 is never followed by a replay from A.4` | the next frame is then a rewind to seq=10 that nothing asked for (1 more), and the 1 of the base |

`make test-refmodel BUILD=build/h6` printed `pass NAME rejected: TEXT` for
all ten and `edited bad traces: 0 failures`. The stage itself was seen to
fail three times on a scratch trace added for the purpose and then removed:
the passing `model_double_reset_refused` trace under the expectation of
`lost_no_reset` (`FAIL checker_bad_zz_plant: exit 0, no 'FAIL once: ...' line`),
the bad trace with an expected line that is not printed (exit 1, no match),
and the bad trace checked with the wrong stamp (`time` failed instead).

No committed trace goes over the loss cap, because one edit can remove only
one delivery and the lost runs of the saved traces hold under 2 kB. In a
scratch copy of `tb_r4_resync_causes` the deliveries of frames 94 to 142 of
B.4 to A.0 bulk were removed (49 lines), which makes the run lost at card B's
reset 16,951 bytes. The checker printed
`FAIL once: frame 94 of B.4 to A.0 bulk was sent but never delivered` for
each of the 55 frames. With frames 100 to 142 removed (15,176 bytes) the same
run was accepted as lost at the reset, which showed how loose that cap was. The cap has since been replaced by the frames the card really held (see "Exact reset bounds" below).

### Faults found in the checker

The repeat of frame 16 in `checker_bad_repeat_acked` was first accepted as
a repeat allowed by the reset (the trace still failed, but on rule `reset`
for an unfinished block). The cap counted two frames not acked, 17 and 18,
because B.0 had started frame 18 before the reset, and the block 16 and 17
fits in two. The checker now also keeps, per link and class, the frames
acked in earlier numberings, and refuses a repeat that starts below the
first frame not yet acked at the reset.

The first version of the stamp rule stopped the check on any delivery that
fit the other stamp. `checker_bad_swap` was then rejected by rule `time`
(`1 of 13 deliveries fit the other reading`) before rule `order` could see
the exchanged deliveries. The stamp now fails only when at least half of the
matched deliveries disagree, and `checker_bad_swap` is rejected by `order`
again.

## Wire time stamp

The checker used to guess from the deliveries whether a trace was stamped at
the start or the end of each mPacket. It now takes the stamp from its caller
and checks it against the deliveries (test file formats in the interface
document). `tools/llr_check.py` refuses to run without `--stamp`, and
`tools/run_tb.py` passes `--stamp end`. The Python entry points
(`Checker`, `llr.check`) default to `start`, because their callers judge the
model's own traces. A testbench trace given the wrong stamp still fails,
because every delivery then contradicts it.

| Planted | Result |
|---|---|
| `tb_reset_core` checked with `--stamp start` | `FAIL line 71: time: wire times are given as stamped at the start of each mPacket, but 450 of 450 deliveries fit the other reading`, exit 1 |
| `llr_check.py` without `--stamp` | `llr_check.py: error: the following arguments are required: --stamp`, exit 2 |
| model trace of `pair_reset_core` checked with `end`, none and `middle` (pytest `test_checker_refuses_wrong_stamp`) | one `time` violation each, nothing else judged |
| that test asked to expect a failure with stamp `start` | `assert [] == ['time']`, the test failed |

Over all saved testbench traces (35 with a stimulus in the project), every
delivery that matched one line fitted the end stamp, and over the model's 25
traces every one fitted the start stamp.

## Saved cases after the change

The checker was run with `--stamp end` on every saved testbench trace that
has its stimulus in `tests/cases` (35). Every case that passed before still
passes, and the failing ones give the same FAIL lines as the recheck after
the allowances were added.

| Case | FAIL lines | Rules |
|---|---|---|
| `tb_reset_core` | 3 | `resync` 634, `sequence` 633 and 634 (a new frame ahead of the replay, and a frame started before the answer) |
| `tb_reset_pll` | 3 | the same lines |
| `tb_r4_resync_causes` | 1 | `check` 308 (a forwarded copy of a cut frame closed with `end=bad`) |
| `model_both_reset_init_lost` | 2 | `reset` (both resets hit card B in the bench), `sequence` 276 |
| `model_reset_both_in_turn` | 16 | the same bench fault with its acks, replays and losses, and `sequence` 223 |
| `model_resync_drops_data` | 3 | `resync` 142 and 148 (data sent in resync), `sequence` 185 |
| `model_stale_ack_in_resync` | 7 | `check` 228 and 395, `resync` 302, 411 and 461, `sequence` 302 and 461 |
| `tb_harness_flips` | 128 | `stomp`, which the harness run waives |
| the other 27 | 0 | |

## Exact reset bounds

The four loose bounds listed before (the loss cap as a memory size, the repeat
cap from offered frames, a renumbering that could not be placed when acks were
already 0, and a renumbering allowed after the first of two INITs) are now
computed from the state in the trace at the reset. The loss and repeat windows
are ranks of the flow, and a port's numbering is mapped onto them through the
frames acked, or lost, before its last renumbering. After a reset of the
source's card the exit port numbers from what the card had acked to the
endpoint, because the card kept nothing and the endpoint sends again from
there. A port whose peer was reset acks in the old numbering until it
renumbers, so those acks count as 0 in the new one.

The reference model's endpoint links have no retry. Its endpoint forgets a
frame once the card port has taken it, so its acks on A.0 to A.3 are not the
endpoint's state. For traces stamped at the start, which only the model
writes, the loss window at a reset of the source's card therefore runs to the
frames offered before the reset. Without this, `model_stale_ack_in_resync`
failed on frame 31 of A.0 to B.4 bulk, which the model's A.0 had taken but
never acked on the wire, and which the model itself lists as lost.

Each new bound was seen to reject a bad trace that the previous checker
(commit `21d93f8`) accepted, run as
`tools/llr_check.py --stamp S tests/cases/NAME.stim tests/cases/NAME.trace`.
The testbench bases come from `make test-tb BUILD=build/h5 TB_JOBS=4` on a
copy of the tree at `21d93f8`.

| Case | Base and edit | Previous checker | Now (expected line) |
|---|---|---|---|
| `checker_bad_lost_passed` | `tb_reset_core`, the delivery of bulk frame 9 of A.0 to B.4 removed, which B.0 had acked before card A's reset | `10256 passed, 0 failed` | `once: frame 9 of A.0 to B.4 bulk was sent but never delivered` (card A held ranks 10 to 10) |
| `checker_bad_lost_unacked` | `tb_reset_core`, the delivery of express frame 18 of B.4 to A.0 removed, which A.4 had not acked, so B.4 still held it | `10256 passed, 0 failed` | `once: frame 18 of B.4 to A.0 express was sent but never delivered` (card A held ranks 0 to 16) |
| `checker_bad_repeat_unforwarded` | `tb_reset_core`, a delivery of bulk frame 11 of A.0 to B.4 added at 60.5 us, which A.0 had taken but A.4 never started before the reset | `10258 passed, 0 failed` | `line 662: once: frame 11 of A.0 to B.4 bulk delivered twice` |
| `checker_bad_init_lost_first_only` | `tb_reset_core`, A.4's INIT at 93.21 us, the one B.0 answers, sent with `flags=4`, so only the INIT at 80.30 us, which B.0 missed, has `lost` | `10257 passed, 0 failed` | `line 626: ack: B.0 ack_b=0 falls back from 11` |
| `checker_bad_renumber_zero_acks` | model trace of its own stimulus (only B.4 sends), B.0's renumbered bulk seq 0 also sent 0.9 us after A.4's INIT with `lost` and before B.0's answer | `FAIL line 101: replay: B.0 bulk replay starts at seq=0, which was neither NAKed nor acked by the peer` | `line 101: resync: B.0 starts bulk seq=0 after taking an INIT with lost and before its answer at line 103` |

The previous checker rejected the last one as well, because A.4 had acked
B.0's old frames, but it judged the frame in the old numbering and named the
wrong fault. With no ack falling back it placed the renumbering at the
answer, so it had no span in which a data frame was out of place.

All 33 two-card cases still pass with the new checker (the same traces,
every case `0 failed`), and so do the three stand-in traces apart from the 5
waived `stomp` lines of `tb_harness_flips`. `make test-refmodel BUILD=build/h5`
printed `refmodel: 0 failures` and `edited bad traces: 0 failures` over 18
edited bad traces, and `make test-model BUILD=build/h5` printed
`test-model: 242 tests, 0 skipped`.

While the bounds were written the checker flagged correct traces four times.
The answer window first took the last INIT before the answer as the one
answered, but in `model_double_reset_refused` A.4 sends two INITs 256 ns
apart and B.0 renumbers on the first. Renumbering at the end of the INIT
ignored the model's wire delay (`model_reset_both_in_turn`, a frame taken on
before the INIT arrived). The INITs of a port were read in trace order, so
B.0 saw A.4's answer, which ended after its own answer began, first
(`model_both_reset_init_lost`). And a periodic INIT of B.0 that started as
A.4's ended was taken for an answer (`model_stale_ack_in_resync`). All four
were checker faults and were fixed.

## Epoch rules

The checker follows the INIT exchange and epoch rules of the specification
as revised for configuration. An INIT with epoch 0 is new every time, only
nonzero epochs are recorded, a port's record of its peer's epoch is cleared
only by a reset of its own link state (a stopped clock keeps it), and a port
in resync answers with `resync` set, so any INIT of a port can be an answer.
No stimulus statement configures a card, so the epoch-0 path has no trace
and was not seen to fail.

## Switch topologies

The checker now takes `image switch` and `image A=switch B=bridge` with the
statements of the specification's section on checking switch traces. No
switch image exists yet, so the traces come from a forwarding sketch in
`llr.badcases` (`fabric_trace`). Every hop stores a frame and sends it on,
each output in the order its frames became ready, and a seeded shift of each
frame's start at its endpoint changes how inputs meet. The model tests accept
the sketch's traces of both stimuli for four seeds, check that the seeds give
different orders across inputs, and check a broadcast's seven receivers.

| Case | Topology and edit | Expected line |
|---|---|---|
| `checker_bad_switch_swap` | two switches on one link, deliveries of bulk frames 2 and 3 of A.0 to B.5 exchanged | `line 251: order: frame 2 of A.0 to B.5 bulk delivered after a later frame of its flow` |
| `checker_bad_switch_route` | switch A and bridge B, bulk frame 3 of A.0 to B.5 (in A's table) also delivered at B.6 | `line 240: route: frame 3 of A.0 to B.5 bulk delivered at B.6, which it must not reach` |
| `checker_bad_switch_flood` | same stimulus, the copy of broadcast frame 4 of A.2 at B.6 removed | `once: frame 4 of A.2 to bcast bulk was sent but never delivered at B.6` |

Each gave exactly one FAIL line. The previous checker refused all three
stimuli at parse time. `llr badcases` keeps the three traces current with the
sketch. The pytest check that a second link between two switches fails rule
`topology` was seen to fail once, when only A.5 was enabled again and B.1 kept
the link down (`assert [] == ['topology']`).

## Weaknesses

* The rank mapping relies on one flow per link class, as in the bridge image.
  A model trace's loss window at a reset of the source's card runs to the
  frames offered, because the model's endpoint links have no retry.
* A data frame that returns to seq 0 within 1.5 us of an INIT with `lost`,
  while the peer never acked anything in the old numbering, still reads as a
  replay in the old numbering.
* The wire delay is taken as 1 us (the model's 125 byte times) for the bench
  too, so an answer may come up to 1 us later than the bench's wire allows.
* The switch checks cover forwarding, floods, order and the link rules only.
  Switch stimuli with resets or stopped clocks are refused, stomps behind a
  switch card match any output, and learning is excluded by requiring table
  entries.
* The switch traces come from a sketch, not from a model or the RTL, so they
  show that the checker accepts legal orders and rejects three faults, not
  that a real switch trace looks like them.

## Not checked

The reset rules were judged on saved testbench traces of the reset cases and
on the model's own traces, and each allowance has one bad trace. The
testbench does not yet state its stamp in the trace, so a trace checked by
hand needs `--stamp end`. Switch traces are checked on sketched traces only.

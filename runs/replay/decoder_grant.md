# Replay engine: decoder grant with both classes replaying

Both classes share one SECDED decoder, so a ring read is granted only in a
cycle after one without a read. Up to `70999d5` express read first, and bulk
could read only in a cycle in which express did not want to. That is fine
while the line paces the express replay, but the transmit gate also drains a
replay. When a repeated NAK rewinds a class whose replay header waits in its
output buffer, the gate drops the header and discards the words behind it at
one a cycle, while the class reads the rest of that frame from the ring. A
dropped 1,048-byte express frame kept bulk from the decoder for about 4 us.
A bulk replay that the merge had started in that time ran dry, the merge
closed it with the stomp code, and the peer acked the stomp and never asked
for the frame again.

At `99e994a` a read is still granted only after a cycle without one, but
when both classes want a read the grant goes to the class that did not have
the last one. A class alone still reads every other cycle (twice the line's
rate), and a class that keeps wanting a read gets one within four cycles,
which is the line's rate.

## Cases

`tb_replay_bulk_beside_drop` (bridge) and `tb_sw_replay_bulk_beside_drop`
(switch) send a 76-byte bulk frame and then a 1,048-byte express frame from
B.5 to A.1. The endpoint on A.1 fails both on their FCS, NAKs each, and holds
A.1 with a PAUSE of 2,000 quanta from inside the express frame. Its NAK timer
repeats both NAKs (bulk at 53.7 us, express at 62.3 us), and it resumes A.1
at 63.5 us. `run_tb.py` also reads `tx_stomped` (must be 0) and
`tx_replayed` (must be 2) of A.1.

We first ran both cases with the resume at 62.5 us, 0.05 to 0.2 us after
the express repeat reached A.1. On `70999d5` the bridge case failed with the
resume at 62.5, 62.8, 63.0, 63.5, 64.0 and 65.5 us, and the switch case at
62.5 and 63.5 us. The cases keep 63.5 us, about 1 us clear of the express
repeat in either image and well inside the 4 us of the drain.

The unit testbench `tb_replay_engine` now has three checks of the new rule:

* An assertion in every step that a class whose `read_want` is high gets a
  ring read within four cycles. The first three misses of a class are
  listed, and the rest are counted.
* In `replays of both classes at once`, each class beside the other takes at
  most twice its time alone plus 16 cycles, with both streams always ready
  and with express at the line's pace. The old check that bulk never slows
  express is gone.
* A new step, `replay at the line's pace beside a drained replay`. One class
  is NAKed and waits behind a stopped line, its stream is then taken a word
  every other cycle, and no cycle may find it without a word inside the
  frame. The other class meanwhile reads a frame at a word a cycle, either
  drained by the gate after a repeated NAK or with its stream always ready.
  Three rounds pace bulk (76 or 1,000 bytes) and two pace express (1,000
  bytes).

Runs on `70999d5` used a scratch copy of the tree at `99e994a` with
`rtl/replay/replay_engine.v` of `70999d5`, which is the only file that the
mend changed.

```
70999d5, tb_replay_bulk_beside_drop
  line 101: 64162400 assert waiting_for_last A.1 transmit MAC waited for a last word
  64224400 wire A.1 data class=bulk seq=0 len=76 ... frag=whole end=stomp bytes=32
  sent, never delivered: B.5 to A.1 bulk index 0
  requirement failed: A.1 tx_stomped is 1, wanted 0

70999d5, tb_replay_engine
FAIL 563208: bulk ring read wanted for four cycles without a grant
     bulk replay of 76 bytes at the line's pace beside express 1048 bytes dropped at the gate: 117 dry cycles
FAIL 610968: bulk replay at the line's pace ran dry beside an express replay
longest wait for a ring read: express 1 cycles, bulk 251
waits of four cycles or more for a ring read: express 0, bulk 246
```

## Results

| Case | `70999d5` engine | `99e994a` |
|---|---|---|
| `tb_replay_bulk_beside_drop` | FAIL: bulk stomped after 32 bytes at 64.22 us and never delivered (`waiting_for_last`, checker `once` and `flow`, `tx_stomped` 1) | PASS: bulk replay whole at 64.61 us, express at 75.55 us, `tx_replayed` 2, 404.4 ns worst latency |
| `tb_sw_replay_bulk_beside_drop` | FAIL: the same at 64.23 us, also `stall_stomps` 1 | PASS: bulk at 64.62 us, express at 75.67 us, 462.0 ns worst latency |
| unit, four-cycle assertion | 246 misses, all bulk, longest wait 251 cycles | longest wait 3 cycles in both classes |
| unit, bulk paced beside express drained (76, 1,000 and 1,000 bytes always ready) | 117, 117 and 112 dry cycles | 0 |
| unit, express paced beside bulk drained (two rounds) | 0 | 0 |
| unit, `tb_replay_engine` in both views | FAIL, 6 errors | PASS |

Replay of two 1,000-byte frames a class, cycles from the NAK to the last
word, as printed by the unit testbench in both views:

| Case | `70999d5` express | `70999d5` bulk | `99e994a` express | `99e994a` bulk |
|---|---|---|---|---|
| one class alone, stream always ready | 526 | 527 | 526 | 527 |
| both at once, both streams always ready | 528 | 1,026 | 1,022 | 1,024 |
| both at once, express stream ready every other cycle | 1,017 | 1,019 | 1,023 | 1,025 |

## Planted faults

`plant_bugs.sh` has two new rows: the old grant (`express_first`), caught by
`FAIL 563208: bulk ring read wanted for four cycles without a grant`, and its
mirror with bulk first (`bulk_first`), caught by
`FAIL 563192: express ring read wanted for four cycles without a grant`. The
edit of `no_read_priority` follows the new line of the bulk slot, and it is
still caught by `shared decoder given words in adjacent cycles`.
`make test-replay-unit-bug` at `99e994a` with this testbench caught 23 of 23
(36 min on a loaded machine).

## Other cases

At `99e994a` with these cases, `make test-tb TB_JOBS=4` passed 48 of 48 and
`make test-tb-switch TB_SWITCH_JOBS=2` 26 of 26 with its planted swap caught.
The worst latency without an exemption was 526.0 ns in the bridge and
558.0 ns in the switch, unchanged from `7957392`. `make test-replay-unit`
passed with lint and both views. On the `70999d5` engine we ran only six
bridge neighbours (`tb_counts_express_replay`, `tb_l6_nak_first`,
`tb_flip_fields`, `tb_r2_pause_corrupt`, `tb_reset_replay_header`,
`tb_lost_ack`), and all six passed there as well.

## Not run

No case drives random bursts of ACK, NAK and PAUSE frames at an output that
carries both classes, so only the directed sequence is covered. The unit
rounds stand in for the merge with a fixed pace and do not model its 16-word
bulk buffer or its cuts. No rate run was made with the new grant. Both
images were placed and routed at `99e994a` (`runs/bridge/record.md`,
`runs/switch/record.md`).

## Margin at the start of a frame and other waits

A scratch testbench (not in the tree) joined the replay engine to the
transmit path as a port does, with the serializer always ready, and
measured how far ahead of the wire each data word was taken. The merge
starts a replayed frame one cycle after its header is pushed, and the
first data word is due eight cycles later. With the other class wanting
every slot, the first grant comes two cycles after the push and the frame
keeps 4 bytes of lead to its end, because the supply then equals the line
rate. In the worst grant state that we could force (the other class starts
wanting in the push cycle and holds the priority), the first grant comes
three cycles after the push and the lead is 2 bytes, one cycle of slack.
The following frames of a replay start with 7 to 8 bytes of lead. Both
images gave the same leads, because a replay keeps to the buffer's front.
Over 64 offsets with an express replay dropped the old engine stomped the
bulk replay every time and the new one never did, and a sweep of 1,052
timings of the NAK, the drop and the end of the pause on `99e994a` gave no
stomp.

The same review read the other resources that the two classes share or
that can stop a started bulk frame: the table read and write ports (used
only before a frame's header), the transmit gate (it drops only at a
header), the class credits, the merge (it cuts bulk only at a legal point,
and PAUSE stops only new starts), the bridge fabric, the ingress queues,
the receive MAC and the stall stomp. None leaves a started bulk frame
without words outside the cases that the specification allows. In the
switch a flood copy whose other target refuses its header waits for up to
about 5 cycles after its header and two words, and a new frame at an idle
output survived a gap of 8 cycles (bulk) or 9 (express) in the scratch
testbench, so that margin is about 3 cycles. It was not simulated at the
crossbar level.

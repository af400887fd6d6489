# Replay engine: output buffer and replay timer

Three switch cases failed in the replay engine. In `tb_sw_flood_busy` and
`tb_sw_r5_paused_broadcast` one read of a flood frame feeds several
outputs, and a replay class took new words only while its 8-word output
FIFO had room. An output whose line stopped (preempted, paused) stopped the
shared read after eight words, and the other copies ran dry and were
stomped. In `tb_sw_bulk_starved` the bulk replay timer ran from the moment
a frame entered the ring, expired while express frames kept that frame from
the line, and the rewind sent it again after the peer had acked it:

    FAIL line 485: replay: A.2 bulk replay starts at seq=0, which was neither NAKed nor acked by the peer

## Fix

Each class now has an output buffer of 520 stream words, of which 519 are
used: the old 8 x 37 LUT RAM FIFO in front and one 512 x 36 block RAM
behind it (`rtl/replay/replay_buffer.v`). Words go straight into the front
while it has room and the block RAM is empty, so an idle output is exactly
as fast as before. The block RAM has no room for `first`, which is rebuilt from the
`last` of the word before. A new header is admitted only with at most 136
words and one earlier frame in the buffer, so the longest frame (381 words)
is then taken at the core rate whatever the line does. The class also
drives the crossbar's room flag, which was tied high in `llr_port.v`, so a
flood copy that an output cannot take waits in its ingress queue.

We chose this over feeding the part of a frame that did not fit the FIFO
from the ring, because that read would share the ring port and decoder with
replays and read a region while it is written, which the pipeline model
excludes. The buffer costs one block RAM a class and adds no cycle.

The replay timer is now held at zero while the class has words in its
buffer or is taking a frame, and the bulk timer also while the express
class has. A timeout rewind that an ack overtakes before R0 is dropped, and
R0 waits while a tag is in C3, so an ack that arrives with the boundary is
applied first.

## Runs

The runs below are on a private copy of the tree at `e937ade` with the changed
`rtl/replay`, `tb/unit/replay`, `mk/replay.mk` and `mk/tb.mk`, and with
`rtl/top/llr_port.v` connecting `fab_express_room` and `fab_bulk_room` to
the crossbar. Verilator 5.046, Icarus 13, Yosys 0.69, nextpnr-ecp5 0.11.1,
load average 20 to 70 on the shared machine. "Before" is the CI run on a
clean clone of `56b4e72` (`make test`), whose `rtl/`, `tb/`, `tools/` and
`tests/` equal those of `e937ade`.

### Unit testbench

`make test-replay-unit` passes in both views (behavioural ring and DP16KD
model) and lints clean, in about 10 s of CPU. New cases: a 1,522-byte frame
taken whole with the line stopped and a second one held back, both timers
idle for longer than the timeout meanwhile; the bulk timer held while an
express frame waits, and both timers expiring once the line is free; an ack
that reaches C3 while a timeout rewind waits for R0; three 2,000-byte frames
on a line ready one cycle in four, which took the block RAM to 511 words.
The delay of every bulk data word on an idle class is now measured beside
the header delay, and both are 1 cycle. No buffer assertion fired.

### Two-card cases

`make test-tb-switch BUILD=build/s4h1 TB_JOBS=4` gave 14 passed, 0 failed,
1 known miss (`tb_sw_r6_stall_waiting`) in 524 s. No RTL assertion of the
buffer or the crossbar appeared in any log. Worst latency without an
exemption:

| Case | Before | After |
|---|---|---|
| `tb_sw_flood_busy` | fails, 49 asserts, 540.4 ns | passes, 478.0 ns |
| `tb_sw_r5_paused_broadcast` | fails, 5 asserts, 462.0 ns | passes, 462.0 ns |
| `tb_sw_bulk_starved` | fails, rule `replay`, 460.4 ns | passes, 460.4 ns |
| `tb_sw_r6_stall_waiting` | fails, `stall_stomps` 0 and rule `replay` | fails, `stall_stomps` 0 only |
| `tb_sw_basic` | 558.0 ns | 558.0 ns |
| `tb_sw_r7_lookup_contention` | 558.0 ns | 558.0 ns |
| the 9 other cases | same figures | same figures |

The same switch stage with `llr_port.v` as committed, so that the room
flags stay tied high, fails the two flood cases again (12 passed, 2 failed,
1 known miss), the flood copies running dry behind an output that the
crossbar offered a frame it could not take:

    FAIL tb_sw_flood_busy: ... 44 asserts
      line 182: 5270400 assert waiting_for_last A.6 transmit MAC waited for a last word
    FAIL tb_sw_r5_paused_broadcast: ... 2 asserts
      line 166: 45654400 assert waiting_for_last A.4 transmit MAC waited for a last word

The buffer and the room flags therefore only work together.

`make test-tb BUILD=build/s4h1 TB_JOBS=4` first gave 32 passed and 3
failed (`tb_r6_stalled_cut_through`, `tb_reset_config`, `tb_reset_core`),
each because it ran past the 240 s wall-clock limit at a load average of
about 40. Run again at a load of about 20, the whole stage passed all 35
cases in 454 s, and `make test-tb-plants BUILD=build/s4h1 TB_JOBS=4` on that
binary caught 13 of 13 card plants.

Of 13,399 latency lines in the bridge traces, 12,676 have the same frame,
time and latency as the traces of the run before. The worst latency
without an exemption over the 35 cases is 526.0 ns before and after.
Per case it fell in `tb_lost_ack` (460.4 to 404.4 ns), `tb_r2_pause_corrupt`
and `tb_s4_noroom_no_resync` (414.0 to 398.0 ns), and rose in
`tb_stall_pause` (516.4 to 526.0 ns). There the frame from A.4 to A.0 at
93.476 us took 526.0 ns in both runs, but before it was excused because
A.0 had sent a PAUSE at 90.5 us, and now the output buffers drain the
ingress queues sooner and that PAUSE is not sent.

### Synthesis and pack

`make test-synth test-synth-switch BUILD=build/s4h1` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--pack-only`), both packs pass `check_pack`:

| Image | Item | Before | After |
|---|---|---|---|
| bridge | TRELLIS_COMB | 57,853 (69%) | 60,269 (72%) |
| bridge | TRELLIS_FF | 28,026 | 28,538 |
| bridge | DP16KD | 136 | 152 |
| switch | TRELLIS_COMB | 71,631 (85%) | 74,260 (88%) |
| switch | TRELLIS_FF | 32,910 | 33,453 |
| switch | DP16KD | 168 | 184 |

The engine alone (`synth_ecp5 -nowidelut -top replay_engine`) went from
1,734 LUT4, 303 CCU2C and 1,273 flip-flops to 1,905 LUT4, 361 CCU2C and
1,339 flip-flops. `make replay-area` puts 135 logic cells in each buffer,
37 LUT4 of them in the multiplexer between pushed and refilled words. The
first version of the buffer packed the switch at 75,396 cells and 34,909
flip-flops. Yosys had built a bypass for a block RAM read meeting a write
of the same word, which the buffer never does, so the array is now marked
`no_rw_check`, and the block RAM's word count was replaced by one more
pointer bit.

### Engine out of context

`make replay-ooc BUILD=build/s4h1 REPLAY_SEED=n` (static placer, ports
registered in `tb/unit/replay/ooc_wrapper.v`, which now also registers the
room flags). Its block RAM check now wants 11 DP16KD, and on the RTL of
`e937ade` it printed `replay-ooc: FAIL, DP16KD 9/`.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 114.19 | 99.71 |
| 2 | 111.48 | 99.51 |
| 3 | 115.63 | 110.45 |
| 4 | 110.91 | 109.09 |
| TRELLIS_COMB | 2,686 | 3,041 |
| TRELLIS_FF | 1,591 | 1,678 |
| DP16KD | 9 | 11 |

"Before" is the table of the out-of-context record. The worst path is of
the same kind as before, from `in_resync` through the tag decode and the
fabric valid gate into a clock enable of the bulk class, with more routing:

```
after, static seed 1: engine.in_resync -> bulk_class.ring_write_data LSR
Info: 2.27 ns logic, 7.76 ns routing
replay-ooc: PASS, Fmax 99.71 MHz
```

### On the tree of `069d05f`

While this work ran, the crossbar gained input slices, the transmit merge a
fix for a backlog used up by an upstream cut, and the bench five switch
cases and one bridge case. The same changes on a copy of `069d05f` gave:

- `make test-tb-switch`: 18 passed, 1 failed, 1 known miss. The failure
  was `tb_sw_drift_preempt`, a listed miss that now passes (557.9 ns worst
  without an exemption, against a lost frame and 1,555.5 ns before), because
  the frame ahead of the waiting ones is taken into the output buffer while
  express frames preempt it. With it taken off `TB_SWITCH_MISSES` the stage
  gave 19 passed, 0 failed, 1 known miss.
- `make test-tb`: 36 passed, 0 failed, worst latency without an exemption
  526.0 ns.
- `make test-tb-plants`: 13 of 13 card plants caught.
- `make test-replay-unit` passed and `make lint-bridge lint-switch` was
  clean.

The synthesis and out-of-context figures above were not repeated there.

## Checks seen to fail

`make test-replay-unit-bug` now runs `tb/unit/replay/plant_bugs.sh`, which
plants one fault per copy of the RTL and passes only when the unit
testbench fails each copy with the message expected:

```
CAUGHT release_hold: FAIL 45384: bulk replay reads a released ring word
CAUGHT short_buffer: FAIL 543512: frame not taken whole while the line stands still
CAUGHT buffer_top: FAIL 1055832: output buffer assertions
CAUGHT no_bypass: FAIL 45512: new frame not passed on in one cycle
CAUGHT first_lost: FAIL 1272: data word outside a frame
CAUGHT frames_unbounded: FAIL 641112: second frame taken while the first fills the buffer
CAUGHT room_always: FAIL 543512: room flag raised while a whole frame fills the buffer
CAUGHT timer_in_buffer: FAIL 641112: replay timer ran out for a frame still in the buffer
CAUGHT timer_behind_express: FAIL 852232: bulk replay timer ran out while express frames held the line
CAUGHT r0_beside_c3: FAIL 1046936: number of transmit headers
test-replay-unit-bug: 10 of 10 planted faults caught
```

`buffer_top` lets the buffer fill to 520 words. The block RAM then holds
512 words while it is read and written at one address, which the buffer's
assertion reports. An intermediate version of the RTL had exactly that
limit, and the new unit case with 2,000-byte frames on a slow line found it:

```
716888 replay_buffer assertion: tb_replay_engine.dut.bulk_class.buffer wrote the block RAM word that it holds or reads
```

The planted-fault row P009 of `tests/planted_faults.csv` (C4 accept
inverted in `replay_class.v`) still finds its line and is still caught:
`tools/plant_faults.py --table` with that row alone printed
`P009 caught rtl/replay/replay_class.v:524 invert-condition | test-replay-unit: FAIL: time limit (170 s)`.

## Not run or not checked

- The pipeline model was not extended. The block RAM path of new frames
  and R0's wait for a tag in C3 are checked by the unit testbench and the
  two-card cases only.
- A NAK or timeout accepted after the crossbar has seen the room flag set
  can hold a header that the crossbar has just offered, until the replay
  ends, and the other copies of that flood frame then run dry. No case
  provokes it.
- A bulk frame whose end sits in the merge can still be held there by
  express frames after its last word has left the class. The bulk timer is
  held while the express class has words, which covers this except for the
  gap of a few hundred nanoseconds between an express frame and the
  continuation.
- The bulk timer does not run at all under a continuous express stream. A
  lost bulk frame then waits for the express stream to end, or for the ring
  to fill and stop new frames.
- Full place and route of either image was not run. The switch is at 88%
  of the logic cells and had not been routed before this change either.

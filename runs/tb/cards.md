# Two-card runs against the RTL

The two-card cases ran on the cards for the first time once `lint-bridge`
passed. The bench had just been brought up to the current link rules
(endpoints, wire monitors, serializer watcher). The RTL changed twice while
we ran, so the three sweeps below are on three versions of `rtl/replay/`,
`rtl/mac/tx_path.v` and `rtl/top/llr_port.v`.

## Build and speed

The first build took 389 s, of which 183 s were Verilator's own conversion
and 201 s C++. A profile of the first case showed 73% of the time in the
replay engines, in a 72-step loop from `hamming_position()` of the SECDED
decoder that Verilator evaluated every cycle:

```
73.46  Vtb_top_replay_engine___nba_sequent__PORT__u_port__DOT__u_replay
```

The decoder had been rewritten by the time of the second build, which took
71 s, and the same case went from about 0.7 us of simulated time per second
to 15.

`run_tb.py` decided whether to rebuild from file times. Our edits made during
the first build were older than the binary, so the second run used a stale
bench. It now keys the build on a digest of the command line and every
source, taken before Verilator starts.

## Sweeps

| Case | Sweep 1 | Sweep 2 | Sweep 3 (from clean) |
|---|---|---|---|
| tb_drift_ppm | pass | pass | pass, 73 s |
| tb_flip_fields | pass | pass | pass, 36 s |
| tb_flip_mcrc | pass, flip missed its mCRC | pass | pass, 24 s |
| tb_line_rate_short | pass, 510 ns | pass | pass, 20 s |
| tb_r1_short_resume | pass | pass | pass, 61 s |
| tb_r2_pause_corrupt | fail: flip missed, replay in pause | pass | pass, 58 s |
| tb_r2_pause_worst | fail: replay in pause | pass | pass, 56 s |
| tb_r3_express_backpressure | fail: replay in pause | pass | pass, 57 s |
| tb_r4_resync_causes | fail: links down after reset | fail: checker | fail: checker, 52 s |
| tb_r6_stalled_cut_through | pass | pass | pass, 52 s |
| tb_reset_core | fail: links down after reset | fail: checker | fail: checker, 65 s |
| tb_reset_host | pass | pass | pass, 71 s |
| tb_reset_pll | fail: links down after reset | fail: checker | fail: checker, 64 s |
| tb_reset_rx | pass | pass | pass, 64 s |
| tb_s1_idle_acks | pass | pass | pass, 32 s |
| tb_s4_noroom_no_resync | fail: flip missed, replay in pause | pass | pass, 63 s |
| tb_stall_pause | fail: replay in pause | pass | pass, 38 s |

Sweep 1 ran the cases one after another, sweeps 2 and 3 through `make
test-tb` with twelve at a time. Sweep 3 started from an empty build folder
and took 3 min 1 s in all.

## Causes and fixes

Replay in pause (RTL, fixed in the RTL before sweep 2). While the endpoint
on B.4 held its card port with PAUSE, B.4 had already numbered the next bulk
frame, its replay timer ran and expired, and the frame went out twice at the
end of the pause:

```
272638400 wire B.4 data class=bulk seq=2 len=1224 ... end=fcs
282654400 wire B.4 data class=bulk seq=2 len=1224 ... end=fcs
FAIL line 267: replay: B.4 bulk replay starts at seq=2, which was neither NAKed nor acked by the peer
```

`replay_class.v` had no pause input then. The later version holds the timer
while the transmitter is paused, and all five cases pass with it.

Links down after a reset (bench). Two faults. A core reset returns
`PHY_RESET` to 0xFF, so every PHY of the card stayed in reset and the wire
models held the links down for the rest of the run. The host model now
writes `PHY_RESET` to 0 after a core or PLL reset. And the quiet windows
were computed from variables declared with an initializer inside a loop
body, which are static and were set once at time zero, so no reset was
excused and the frame cut by the reset raised `tx_bad_end`. They are now
automatic.

Flips that missed (cases). B.0 goes idle once after its first express frame
and sends a standalone ACK, so the PAUSE to corrupt in `tb_r2_pause_corrupt`
and `tb_s4_noroom_no_resync` is its second control frame, not its first.
`tb_flip_mcrc` passed but never hit an mCRC, because with equal bulk lengths
A.4 stays exactly one frame behind and never preempts. It now uses random
lengths and aims at byte 377 of the 6th bulk start, which a run without that
flip showed cut after 376 bytes.

## Still failing

The three reset cases fail in the checker only. Part of it is the checker,
which does not yet accept what a reset allows (a frame cut by the reset,
acks in the old numbering, acks back to zero after `lost`). Two findings are
in the RTL and are still open:

* After renumbering, B.2 answers A.6's INIT with `lost` and then starts a new
  bulk frame before the replay from the INIT's ack number:

  ```
  93590400 wire B.2 ctrl type=init class=bulk seq=2 ack_e=0 ack_b=0 flags=0 end=fcs
  94190400 wire A.6 ctrl type=nak class=bulk seq=0 ack_e=0 ack_b=0 flags=0 end=fcs
  95190400 wire B.2 data class=bulk seq=1 len=172 ... end=fcs
  98198400 wire B.2 data class=bulk seq=0 len=348 ... end=fcs
  ```

* When the clock into B.0 stops inside a frame, B.4 closes its cut-through
  copy with a code that is not the stomp code:

  ```
  30374400 wire B.4 data class=bulk seq=9 len=85 ... frag=whole end=bad bytes=80
  ```

Not checked: whether B.0's express seq 2 at 93.5 us in `tb_reset_core`, which
started 340 ns after the INIT from A.4 reached B.0 and ahead of B.0's answer,
breaks the rule that no data frame starts while an INIT is asked for. It lies
inside the 500 ns that `init_first` allows for a frame already taken on, and
that allowance is our estimate.

## Model counterexample cases on the cards

The fifteen `model_*.stim` cases, written from the link and pipeline
models, were run on the cards for the first time. Two of them first failed
with frames never sent: `model_pause_carries_acks` (40 frames of 1,522 bytes
behind a 600-quantum PAUSE) and `model_double_reset_refused` (80 express
frames behind a 2,000-quantum PAUSE). The reference model, which runs to
completion whatever the stated duration, delivered their last frames at
795.8 us and 1,497.7 us, after the 600 us and 800 us the stimuli gave, so no
design could finish in time. Their durations were raised to 900 us and
1,700 us. The first then passes; the second fails at its resets like the
other six cases that contain a core reset, and all seven stay in
`make test-tb` as listed misses.

## Resync, reset and clock-stop faults in the RTL

We went through the ten listed misses from their traces, against the
specification's "Control frames" and "Resync" rules. The runs below were
made on a copy of the committed tree with only `rtl/replay/replay_engine.v`,
`rtl/mac/tx_path.v` and `tb/unit/tx/` changed, so that the bench and the
checker stayed fixed while we worked. Five faults were the RTL's. The rest
of the findings are the checker's or the bench's, and are listed at the end.

### Causes and fixes

Clock stop inside a frame. When the clock into B.0 stopped, the bulk frame
that B.4 was cutting through ran dry at a point where no legal cut existed.
The transmit merge waited there, as the stall rule says, but the serializer
cannot hold TX_CTL high without data, so it ran empty and the frame ended on
the wire with whatever four bytes came last. The abort from the receive side
comes 512 ns later, far too late. First wrong line (`tb_r4_resync_causes`):

```
30374400 wire B.4 data class=bulk seq=9 len=85 ack_e=0 ack_b=11 frag=whole end=bad bytes=80
```

`tx_path.v` now closes a frame of either class with the stomp code in the
slot where the wire needs a data word that is not there and no legal cut
exists, and drops the rest of that frame as it arrives. These closes are
counted in `stall_stomps` and `tx_stomped`, and the 12.4 us stall timer and
its `STALL_CYCLES` parameter are gone. After the fix:

```
30406400 wire B.4 data class=bulk seq=9 len=85 ack_e=0 ack_b=11 frag=whole end=stomp bytes=84
```

Receive side in resync. A port in resync still admitted frames in sequence
and asked for NAKs for frames ahead. In `model_resync_drops_data`, B.0 was in
resync after its reset (its INITs carried `resync` until 41 us) and still
sent `28238400 wire B.0 ctrl type=nak class=bulk seq=0`. Admission, refusal
and the NAK for a frame ahead are now taken only outside resync. Entry into
resync clears the NAK state, and a frame that fails in resync moves
`expected` back without a NAK.

Data frames in resync. `replay_class.v` starts a replay on any accepted
rewind, so a NAK taken in resync was answered with replayed frames. In the
same case A.4 was in resync from 24.8 us and sent
`27630400 wire A.4 data class=bulk seq=7 ... frag=whole end=fcs`. We did not
change `replay_class.v`. Instead a gate between each class and the transmit
merge drops, unsent, every frame whose header reaches it while the port is in
resync. The frame stays in the ring, and the INIT that ends the resync now
rewinds the class to its ack numbers even when its epoch was recorded
before, so the frame goes out after the exchange. After the fix A.4 sends
nothing between its INITs at 24.8 us and 41.6 us, then seq 0 and seq 1.

New frame ahead of the replay after renumbering. A rewind reaches
`rewind_pending` only at the end of C4. The INIT that ends a resync takes
the port out of resync at C1, so for three cycles `header_ok` was true and
a waiting fabric frame was taken under the new numbers. Headers already
waiting in a class FIFO had also been numbered before the renumbering. From
`tb_reset_core`:

```
93622400 wire B.2 ctrl type=init class=bulk seq=2 ack_e=0 ack_b=0 flags=0 end=fcs
95222400 wire B.2 data class=bulk seq=1 len=172 ack_e=0 ack_b=0 frag=whole end=fcs bytes=176
98230400 wire B.2 data class=bulk seq=0 len=348 ack_e=0 ack_b=0 frag=whole end=fcs bytes=352
```

The engine now keeps fabric headers of a rewinding class out from C1 to C4.
It also counts the headers waiting in each class FIFO (taken from the fabric
or pushed by a replay, seen through the class's own counter pulses) and
drops those that were queued before a renumbering, an INIT rewind or a
reset of the link state. After the fix B.2 answers at 93.6 us and its first
frame is seq 0 at 96.6 us, and B.0's first frame after its answer is express
seq 0 at 95.6 us.

INIT cut by a data frame. A standalone INIT could be cut by a data frame,
and after any cut the data frame went first even with an INIT asked for.
The data frame behind an answer INIT is usually the replay that the INIT
has just rewound, and the peer drops it until the answer arrives. In the
committed RTL B.0 sent `95286400 ... class=express seq=2` ahead of its
answer `95542400 ... type=init ... flags=0`. An INIT is now never cut, and
after a cut an INIT that is asked for goes before the data frame. A NAK may
still be cut once, as before.

### Acks after a reset

The findings "ack_b=11 passes the 0 frames sent the other way" and "ack
falls back" are the checker's. The Receive rules set `expected` and `acked`
to zero after a link-state reset, and step 2 of the INIT rules does the same
when an INIT with `lost` and a new epoch is taken, so the acks fall back to
zero there by rule. Until that INIT is taken, the port still acks in the old
numbering, which the Receive rules allow ("an ack outside the window is
normal in resync"). In `model_resync_sends_no_data` card A's INITs with
`lost` went out 294 ns after each reset ended and did not arrive, because
B.0's receive path was still coming back from the clock loss. B.0 kept
sending `ack_b=7` until it took A's periodic INIT at 37.1 us, and then
`37582400 wire B.0 ctrl type=ack ... ack_b=0`. We found no tag or INIT that
carried a stale number after the port's own reset or renumbering.

### Results

Each case was run before and after on the same bench and the same checker,
with five cases at a time and the stage's wall-clock limit of 240 s per
case. The machine was heavily loaded during the first run, and the committed
RTL's `model_double_reset_refused` hit that limit. The last column runs the
checker as it is being corrected for resets (not committed, `--stamp end`)
over the same traces.

| Case | Committed RTL, findings | Fixed RTL, findings | Fixed RTL, checker under correction |
|---|---|---|---|
| tb_r4_resync_causes | 13 | 9 | pass |
| tb_reset_core | 9 | 7 | pass |
| tb_reset_pll | 9 | 7 | pass |
| model_both_reset_init_lost | 3 | 2 | 1, bench |
| model_double_reset_refused | 42, wall-clock limit hit at 240 s | 6 | pass |
| model_epoch_repeated_causes | 4 | 4 | pass |
| model_reset_both_in_turn | 9 | 8 | 7, bench |
| model_resync_drops_data | 1 | pass | pass |
| model_resync_sends_no_data | 4 | 4 | pass |
| model_stale_ack_in_resync | 20 | 14 | pass |

All 22 cases that passed before still pass. `make test-tb` on the copy took
7 min 11 s with five jobs and passed 23 cases. The stage itself still
fails, only because `model_resync_drops_data` now passes while it is listed
as a known miss. A second copy, of everything then in the working checkout
(the bench and checker being corrected included), passed 31 of its 33 cases
and failed only `model_both_reset_init_lost` and `model_reset_both_in_turn`.
A run in the working checkout itself was lost, because sources changed under
it and the parallel rebuilds crashed the compiler.

Apart from the bench fault below, every finding left against the fixed RTL
with the committed checker is one of three kinds: a frame cut by a core
reset and logged at its end, after the reset began ("starts ... while in
resync", "bad check code", "first frame has seq=N"), an ack in the old
numbering before the INIT with `lost` was taken, or an ack back at zero
after it. Under the corrected checker the
committed RTL already passes `model_epoch_repeated_causes` and
`model_resync_sends_no_data`, so those two were the checker's alone.

The two bench findings are one fault. When a stimulus holds two core
resets, the bench resets card B for both. In `model_reset_both_in_turn`
("reset B core at_us=20", "reset A core at_us=45") the INITs with `lost`
come from card B at 21.3 us and again at 46.3 us, and in
`model_both_reset_init_lost` (both cards at 30 us) only card B sends them.
The corrected checker reports it as "card A reset at stimulus line 7, but
A.4, A.5, A.6, A.7 sent no INIT with lost".

Out-of-context timing on seed 1, committed file against changed file with
the same tools: `tx_path` 89.53 MHz and 90.19 MHz, and `replay_engine` with
the committed `replay_class.v` 88.39 MHz and 91.68 MHz (3,221 and 3,303
TRELLIS_COMB, 1,398 and 1,423 TRELLIS_FF, 9 DP16KD each). Both stay above
the 83.33 MHz target. Only seed 1 was run.

### Unit tests changed

`tb_tx_path` test `dry` now expects the four frames whose data stall where no
cut is legal (bulk 2, 3 and 4, express 1) to be stomped at once, and the
serializer model's underrun check is no longer waived for that test. Test
`cut` now expects the INIT to go whole with the express frame waiting, and
a new step cuts an ACK with a data frame while an INIT is asked for and
expects the INIT before the data frame. A control frame cut inside its tag
must now be followed by its data frame too, as one cut after its tag always
had to be. Each changed check was run once on a planted copy of `tx_path.v`
under `build/h1/plant/`:

| Planted | Test | What the check printed |
|---|---|---|
| committed `tx_path.v` (stall timer) | dry | `[underrun] serializer ran empty inside a frame at cycle 824`, `[dry] 0 stall stomps, expected 4` |
| INIT may be cut | cut | `[cut] init at cycle 2061 was cut` |
| data frame first after a cut, INIT or not | cut | `[cut] 0 INITs sent between a cut control frame and its data frame, expected 1` |
| data frame never first after a cut (`nak_after_cut` of `tx-mutants`) | cut | `[cut] cut frame at cycle 1661 not followed by a data frame after 12 bytes` |

`tx-mutants` first caught 15 of its 17 faults. `nak_after_cut` had been
caught only through the cut INIT, which no longer exists, hence the check on
frames cut inside their tag. `no_waiting_flag` left out the `data_stall`
term of `waiting_for_last`, and once every stall ends in a stomp that term
differs from `dry_stomp` only in the cycle in which the stomp waits for the
CRC, so the test could not see it. `waiting_for_last` is now `data_stall`
alone (the same signal, since `dry_stomp` implies it), and the fault ties it
to zero. After both changes `tx-mutants` caught 17 of 17.

`test-replay-unit` is unchanged and passes. Its testbench acknowledges an
answer INIT only after the replay it expects has left, so by its code a
gate that held frames in resync would stall it (this was read, not run).
The engine drops those frames instead.

### Open

* The changes were not re-run through the Murphi link model. The model
  holds a port's data frames while it is in resync and sends them after it,
  where the RTL drops them and rewinds at the INIT that ends the resync. The
  model has no such rewind.
* The specification said at the time that the merge waits in an open
  fragment with no legal cut, that a cut INIT is sent again, and (in the
  replay engine section) that replays run in resync. These texts were
  changed with the RTL in commit `05e756a`.
* The first INIT after a core reset is lost whenever the reset also stopped
  the peer's receive clock, so every such resync takes one INIT period
  (16 us) longer than it needs to.
* The replay counter also counts replay headers that the gate then drops.
* If an INIT rewind is ignored because its acks lie outside the window,
  the frames dropped at the gate wait for the replay timer. None of the
  cases above does this.

## Final sweep

With the checker's reset allowances (`runs/refmodel/checker.md`) and the
RTL above, two cases still failed, `model_both_reset_init_lost` and
`model_reset_both_in_turn`. Both reset the two cards. The checker reported
that card A never sent an INIT with `lost`, and the trace showed card B cut
at the time of A's reset. The bench forked one call of `reset_domain` per
reset, and Verilator 5.046 shares the frame of an automatic task between
calls that are alive at the same time when the task contains a fork, so
every call acted on the card of the last one. A small test shows it:

```
20 B req=1
23 g c=1
48 g c=1        (the call for card A, at 45)
```

Locals declared in the task are shared as well, even without a fork. The
reset task now has neither: the timed end of each hook runs in an `always`
block of its own per card, and the name in the message comes from a
function. By the same sharing, the first reset of `tb_reset_rx` (A.4's
receive domain at 60 us) would have been applied to B.6. That was read from
the code and not checked in the old trace, because a receive-domain reset
leaves no INIT on the wire.

After the fix, `make test` on a copy of the tree with the RTL of commit
`1757ebf` gives `test-tb: 33 passed, 0 failed, 0 known misses`, and so does
the RTL of `a373b16`, which gives up the ring on a link reset. The list of
known misses in `mk/tb.mk` is empty.

## Resume offsets, configuration and repeated resets

`tb_r1_short_resume` used to reach its resume offsets by chance, through the
replay backlog that payload flips left at A.4, and the offsets it met had
not been measured. It is now a sweep of 49 sub-cases that each build a known
backlog at A.0 with a PAUSE and cut the frame upstream at a fixed byte (the
test plan gives the construction), and the bench reports the offsets it saw.
Two new cases cover configuration in mid-traffic and a second core reset in
resync, and a new monitor check, `epoch_kept`, judges the epoch after that
second reset.

The figures below come from `make test-tb test-tb-plants test-tb-harness
BUILD=build/h6 TB_JOBS=4` on a copy of the working tree at commit `ecd5997`,
and `tb_reset_config` from `run_tb.py` on the same copy. The last column of
the table was run on a copy of the working tree at commit `21d93f8` with a
replay engine that follows the Resync section's new epoch rules and was not
yet committed. `tb_reset_config` was judged in both by the committed checker
with `config` read like `pll`.

```
run_tb: tb_r1_short_resume: resume offsets at A.0: 0 4 8 ... 128 132 136
PASS tb_r1_short_resume: cards 40.0 s wall, 98 sent, 98 delivered, 0 asserts
test-tb: 31 passed, 0 failed, 3 known misses
test-tb-plants: 12 of 12 planted faults caught
test-tb-harness: 10 of 10 planted faults caught
```

`plant_epoch_step` was added after this run, and `make test-tb-plants` on
the same copy then gave `13 of 13 planted faults caught` in 145 s.

| Case | Committed replay engine | Replay engine with the new epoch rules |
|---|---|---|
| `tb_r1_short_resume` | passes, offsets 0 to 136 at A.0 | passes |
| `tb_reset_config` | fails: INIT with epoch 1 after configuration is taken as a duplicate, `ack_range` at A.0 and A.1, 131 of 192 frames never delivered | passes, 450 sent, 451 delivered, one repeat across the reset |
| `tb_reset_core_twice` | fails: `epoch_kept` on A.0 to A.7, epoch 3 after the second reset, was 2 | passes |
| `model_epoch_repeated_causes` | fails: `epoch_kept`, same lines at 31.3 us | passes |
| `model_resync_sends_no_data` | fails: `epoch_kept`, same lines at 23.3 us | passes |

On that copy, with the checker of that commit, `make test-tb BUILD=build/h6
TB_JOBS=4` gave `test-tb: 31 passed, 3 failed, 0 known misses` in 503 s.
The three are the listed misses, which now pass, so every case of the stage
passes with the new epoch rules and this bench.

The configuration fault shows at the first INITs after card A comes back:

```
80996400 wire A.4 ctrl type=init class=bulk seq=1 ack_e=0 ack_b=0 flags=6 end=fcs
97404400 wire B.0 ctrl type=init class=bulk seq=1 ack_e=0 ack_b=10 flags=0 end=fcs
96998400 assert ack_range A.0 bulk ack 0 outside [10, 18]
```

With the new rules the same port sends epoch 0, is answered, and continues
at epoch 2:

```
80996400 wire A.4 ctrl type=init class=bulk seq=0 ack_e=0 ack_b=0 flags=6 end=fcs
97612400 wire B.0 ctrl type=init class=bulk seq=1 ack_e=0 ack_b=0 flags=0 end=fcs
98020400 wire A.4 ctrl type=init class=bulk seq=2 ack_e=0 ack_b=0 flags=6 end=fcs
```

The first INIT at 81 us is lost in both runs, because it leaves card A
before the host has taken the card's PHYs out of reset, so the exchange
waits one INIT period (16 us).

Not checked or still open:

* `tb_reset_config` is skipped by `test-tb` until the checker reads the
  `config` domain; its rows above were run by hand.
* The three `epoch_kept` cases stay listed misses until the new replay
  engine is committed, and the stage will then fail until the list is
  emptied.
* The endpoints now follow the new epoch rules (epoch 0 at start, an INIT
  with epoch 0 always new). With the committed replay engine they still
  bring every link up and pass all 31 other cases.
* Under a load average near 40 an earlier pass of the same stage ran five
  cases past the 240 s limit (`tb_drift_ppm`, `tb_r1_short_resume`,
  `tb_r2_pause_corrupt`, `tb_r2_pause_worst`, `tb_r3_express_backpressure`);
  none failed otherwise.

# Two-card testbench: switch image

The bench now builds with either image on either card, and the switch cases
run as their own stage, `make test-tb-switch`. The figures below come from
`make test-tb-switch BUILD=build/h11 TB_JOBS=4` on a copy of the working
tree whose `rtl/` was taken from commit `f9c2a80` (`git archive`), because
uncommitted table and fabric edits in the working tree at the time broke
routing altogether (see the first run below). The same cases gave the same
results and latencies on the RTL of `beab6a9`. Verilator 5.046, load
average about 30 on the shared 15-core machine.

The stage took 183 s for its cases and the planted swap on four jobs. The
two binaries (`cards_switch`, `cards_switch_bridge`) took 250 s and 234 s,
built side by side, so the stage needs about 7 min in all, and longer under
a heavier load (332 s and 314 s at a load average near 60). The longest
cases are `tb_sw_aging` (66 s) and `tb_sw_r7_lookup_contention` (54 s).

The bridge cases ran on the same copy with the changed bench:
`make test-tb BUILD=build/h11 TB_JOBS=4` passed all 35 cases in 499 s, after
a build of 188 s. On the RTL of `beab6a9` the same stage had failed the four
epoch cases that were listed misses at that commit, and nothing else.

## Latest run

`make test-tb-switch TB_JOBS=5` on a copy of the working tree at `3fa81b4`
with the replay engine's output buffer and replay timer change (the commit
that follows it) gave `test-tb-switch: 19 passed, 0 failed, 1 known misses`.
The flood copies that ran dry, the acked frame replayed after a long
express burst and the frames of `tb_sw_drift_preempt` (see the sections
below, which keep their own commits) are gone. The worst latency not
excused is 558.0 ns, in `tb_sw_basic` and `tb_sw_r7_lookup_contention`,
and 557.9 ns with drifting clocks.

| Case | Result | Worst latency not excused |
|---|---|---|
| `tb_sw_aging` | passes | 478.0 ns |
| `tb_sw_basic` | passes | 558.0 ns |
| `tb_sw_bulk_starved` | passes | 460.4 ns |
| `tb_sw_drift` | passes | 557.0 ns |
| `tb_sw_drift_preempt` | passes | 557.9 ns |
| `tb_sw_flood` | passes | 468.4 ns |
| `tb_sw_flood_busy` | passes | 478.0 ns |
| `tb_sw_full_set` | passes | 478.0 ns |
| `tb_sw_learning` | passes | 542.0 ns |
| `tb_sw_mixed` | passes | 476.4 ns |
| `tb_sw_r3_express_burst` | passes | 468.4 ns |
| `tb_sw_r5_no_broadcast` | passes | 462.0 ns |
| `tb_sw_r5_paused_broadcast` | passes | 462.0 ns |
| `tb_sw_r6_stall_waiting` | listed miss, no stall stomp (`stall_stomps` 0) | 468.4 ns |
| `tb_sw_r7_lookup_contention` | passes | 558.0 ns |
| `tb_sw_r8_cross_input` | passes | 460.4 ns |
| `tb_sw_r8_permutation` | passes | 532.4 ns |
| `tb_sw_r9_order` | passes | 478.0 ns |
| `tb_sw_s3_express_in_phase` | passes | 460.4 ns |
| `tb_sw_station_move` | passes | 548.4 ns |

In `tb_sw_r5_paused_broadcast` the unicast outputs kept their line rate
beside the broadcast, as in the run without it:

| Output | Without broadcast | With broadcast |
|---|---|---|
| A.0 | 15 frames, busy 100.2% of 123.4 us | 18 frames (3 of them broadcast copies), busy 66.5% of 208.1 us |
| A.1 | 15 frames, busy 100.0% of 123.4 us | 15 frames, busy 100.0% of 123.4 us |
| A.2 | 15 frames, busy 100.2% of 123.4 us | 18 frames (3 of them broadcast copies), busy 66.7% of 207.6 us |

The paused output A.3 sent its three copies once its pause ended, and no
copy was stomped.

## Results at `f9c2a80`

| Case | Result | Worst latency not excused | Frame |
|---|---|---|---|
| `tb_sw_basic` | passes | 598.0 ns | B.0 to B.5 at 34.372 us |
| `tb_sw_flood` | passes | 484.4 ns | B.4 to B.5 at 5.756 us |
| `tb_sw_mixed` | passes | 492.4 ns | A.3 to A.0 at 105.764 us |
| `tb_sw_aging` | passes | 494.0 ns | A.4 to A.3 at 22.852 us |
| `tb_sw_r3_express_burst` | passes | 484.4 ns | B.4 to B.0 at 5.260 us |
| `tb_sw_r5_no_broadcast` | passes | 478.0 ns | A.4 to A.2 at 11.228 us |
| `tb_sw_r8_permutation` | passes | 596.4 ns | A.0 to A.4 at 173.540 us |
| `tb_sw_r8_cross_input` | passes | 476.4 ns | A.2 to A.3 at 0.748 us |
| `tb_sw_r9_order` | passes | 494.0 ns | A.4 to A.2 at 29.652 us |
| `tb_sw_s3_express_in_phase` | passes | 476.4 ns | A.0 to A.2 at 2.748 us |
| `tb_sw_flood_busy` | listed miss, flood copies stomped | 718.0 ns (assertion) | A.6 to A.0 at 2.844 us |
| `tb_sw_r5_paused_broadcast` | listed miss, flood copies stomped | 478.0 ns | A.4 to A.2 at 11.228 us |
| `tb_sw_r6_stall_waiting` | listed miss, no stall stomp | 484.4 ns | A.0 to A.3 at 5.756 us |
| `tb_sw_bulk_starved` | listed miss, acked frame replayed | 476.4 ns | A.0 to A.2 at 0.748 us |
| `tb_sw_r7_lookup_contention` | listed miss, over 600 ns | 606.0 ns (assertion) | A.6 to A.2 at 10.876 us |

The worst latency that the bench did not excuse in a passing case is
598.0 ns, in `tb_sw_basic`, 2 ns inside the limit. The worst of all is
718.0 ns in `tb_sw_flood_busy`, where the frame waited behind a flood copy
that ran dry. In `tb_sw_r7_lookup_contention` all eight inputs of card A
asked the table within four cycles, at most four in one cycle, and no result
took more than four cycles.

## R3 on the switch

During the three-input burst the express queues of A.0 and A.1 sent PAUSE
(26.692 us on both), and no port refused a frame (`rx_refused` 0 on every
port). While A.3 was paused its ring took the three express frames from B.4
beside the bulk frames of A.0 and A.1, and when the pause ended they left
first, the first bulk frame only after them:

    238356400 wire A.3 data class=express seq=8 len=1522 ... frag=whole end=fcs bytes=1526
    250756400 wire A.3 data class=bulk seq=0 len=1522 ... frag=whole end=fcs bytes=1526

The trace cannot tell whether an express frame was taken into the ring or
only held at its input during the pause, so the admission itself is not
checked.

## Flood copies run dry

The first flood case mixed floods with unicast and express traffic, and the
switch outputs stomped flood copies all over the run. A lone broadcast from
A.1 and one from B.5 a microsecond later showed the mechanism:

    4886400 assert waiting_for_last A.6 transmit MAC waited for a last word
    4948400 wire A.6 data class=bulk seq=0 len=300 ... frag=whole end=stomp bytes=296

A.0, A.2 and A.3 took A.1's broadcast together with A.6, and B.5's express
broadcast then preempted it at A.0, A.2 and A.3 but not at A.6, its input.
The three preempted outputs stopped taking words once their 8-word transmit
FIFOs were full, the shared read of the crossbar waited for them, and A.6
ran dry 4 bytes before the end. No good copy follows, so the frame is lost
beyond A.6. A paused output does the same from the ninth word on, which is
why `tb_sw_r5_paused_broadcast` fails. The same broadcast traffic one frame
at a time passes (`tb_sw_flood`), and so do floods through a bridge card
(`tb_sw_mixed`). The busy case stays in as a listed miss.

R5 read from the output lines, over the unicast part of the run:

| Output | Without broadcast | With broadcast |
|---|---|---|
| A.0 (from A.2) | 15 frames, busy 100.2% of 123.4 us | 18 frames, busy 63.2% of 219.3 us |
| A.1 (from A.0) | 15 frames, busy 100.0% of 123.4 us | 15 frames, busy 100.0% of 123.4 us |
| A.2 (from B.4) | 15 frames, busy 100.2% of 123.4 us | 18 frames, busy 63.4% of 218.8 us |

The unicast frames kept their line rate at every output, so the broadcast
took no throughput from them. The broadcast itself fared badly. Its first
read at 20 us went to A.4 and to the paused A.3 (A.0 and A.2 were busy),
A.3 stopped taking words after eight, and A.4 ran dry:

    20964400 wire A.4 data class=bulk seq=0 len=600 ... frag=whole end=stomp bytes=48

The frame then held A.1's queue until the pause ended, so the copies for
A.0 and A.2 went out only at 219.7 us, and the later two broadcasts were
stomped at both A.3 and A.4. B.4 to B.7 never received any of them. The
counts on the A.0 and A.2 lines include these three late copies.

## Replay of an acked frame

`tb_sw_r9_order` first ran with five flows into A.2 above its line rate.
Express frames filled A.2 for 80 us, and the checker failed it. The same
stimulus, kept as `tb_sw_bulk_starved`, gives:

    83604400 wire A.2 data class=bulk seq=0 len=301 ... frag=whole end=fcs bytes=305
    86236400 wire A.2 data class=bulk seq=0 len=301 ... frag=whole end=fcs bytes=305
    FAIL line 485: replay: A.2 bulk replay starts at seq=0, which was neither NAKed nor acked by the peer

The bulk replay timer ran from the time the frame entered the ring, expired
while express frames kept it from the line, and its rewind was carried out
after the frame had gone out and had been acked. `tb_sw_bulk_starved` is a
listed miss, and `tb_sw_r9_order` now offers A.2 about 90% of its line. `tb_sw_r6_stall_waiting` fails the same rule after
its 123 us stall, besides `stall_stomps` staying 0.

## Checks seen to fail

| Check | Bad input | What it printed |
|---|---|---|
| checker rule `order`, R9 plant | `run_tb.py --plusarg plant_deliver_swap --expect-rule order tests/cases/tb_sw_r9_order.stim` (A.2 writes the deliver line of bulk frame 3 from A.0 after the next one) | `CAUGHT tb_sw_r9_order+plant_deliver_swap: FAIL line 204: order: frame 3 of A.0 to A.2 bulk delivered after a later frame of its flow` |
| table check, port | the `tb_sw_flood` log with card B's entry for A.0 moved from port 2 to 3, through `check_learning` | `table: card B holds A.0 at port 3, wanted port 2` |
| table check, aging | the `tb_sw_aging` log with card A's entry for A.0 marked valid | `table: card A still holds A.0 757 us after its last frame` |
| `REQUIRED_LOOKUPS` | `tb_sw_r7_lookup_contention` with `--plusarg stop_us=5`, so only two sub-cases run | `requirement failed: at most 4 inputs of card A asked the table within four cycles, wanted 8` |
| `REQUIRED_COUNTERS` | `tb_sw_r6_stall_waiting` on the committed RTL | `requirement failed: A.3 stall_stomps is 0, wanted at least 1` |
| `stim2cmd.py` | `image switch` with all four links enabled; a `table` statement for a bridge card; a bridge flow to `bcast` | `4 enabled links join the two switch cards, where one is allowed`; `card A is a bridge and has no address table`; `bridge flows run from A.n to B.(n+4) or back, not A.0 to bcast` |
| `REQUIRED_NO_PAUSE` | `tb_sw_r8_permutation` on the uncommitted table and fabric edits of the first run | `requirement failed: A.1 sent 7 PAUSE frames` |

The table checks were run by importing `run_tb.py` on edited copies of the
logs under `build/`. Not seen to fail: the `table_write` assertion, the
read-back of a written entry, and the rule of `run_tb.py` that a group
frame reaches at least one endpoint (the checker's `once` rule caught every
missing flood copy in the failing cases).

## First run

The first run of the stage took the whole working tree, including
uncommitted edits of `address_table.v`, `address_tap.v` and
`switch_fabric.v`. Every case with static entries flooded its unicast
frames (`route: frame 0 of A.1 to B.5 bulk delivered at A.0, which it must
not reach`) and `dropped_empty_mask` of A.0 counted 40 in `tb_sw_basic`,
which had passed on commit `aa13f22`. The runs since take `rtl/` from the
last commit.

## Not run or not checked

- Learning that turns a flood into unicast, a full set and a station move
  (see the test plan's Switch image limits). Run since, in the section below.
- Drifting clocks on switch cards. The bridge measured 30 ns more under
  drift, which would take `tb_sw_basic` past the limit. Run since, in the
  section below.
- The full-length rate runs; `tb_sw_r8_cross_input` is the 250 us version.

## Learning, station moves, full sets and drifting clocks

The checker now follows each switch card's address table instead of
needing a static entry for every destination that sends. The bench writes
an `arrive` line for every copy of a data frame that reaches a switch card,
with the pin times of its first and last nibble, and `tools/llr_check.py`
places each learn and lookup from them with the windows of *Checking switch
traces*. New statements give an endpoint its own station address (two
endpoints may share one, which is how a station moves) and write dynamic
table entries. The cases are `tb_sw_learning`, `tb_sw_station_move`,
`tb_sw_full_set`, `tb_sw_drift` and `tb_sw_drift_preempt`.

The figures come from `make test-tb-switch BUILD=build/s4h3 TB_JOBS=4
TB_SWITCH_MISSES="tb_sw_flood_busy tb_sw_r5_paused_broadcast
tb_sw_r6_stall_waiting tb_sw_bulk_starved tb_sw_drift_preempt"` on a private
copy of the tree at `e937ade`, whose `rtl/` and `tb/` equal those of
`cf72ec9`, with Verilator 5.046 at a load average of 20 to 90. The stage
gave `test-tb-switch: 15 passed, 0 failed, 5 known misses` and caught the
planted swap. Its cases took 14 to 83 s each. The bridge's `make test-tb`
(35 passed), `make test-tb-harness` (3 cases and 10 of 10 plants),
`make test-tb-plants` (13 of 13 plants) and `make test-refmodel` (25 edited
traces rejected) passed on the same copy.

### Results

| Case | Result | Worst latency not excused | Frame |
|---|---|---|---|
| `tb_sw_learning` | passes, 47 frames judged by `learn`, 3 in a race window | 542.0 ns | A.4 to A.1 at 21.828 us |
| `tb_sw_station_move` | passes, 42 frames judged, 1 in a race window | 548.4 ns | B.5 to B.0 at 24.068 us |
| `tb_sw_full_set` | passes, 39 frames judged | 478.0 ns | A.5 to A.0 at 13.476 us |
| `tb_sw_drift` | passes | 557.0 ns | A.4 to A.1 at 146.124 us |
| `tb_sw_drift_preempt` | listed miss, a frame lost and `latency_600` | 1,555.5 ns (assertion) | B.0 to B.5 at 49.155 us |

The other fifteen switch cases kept their results, now judged by the
`learn` rule as well, and every latency equals the after column of *Switch
cut-through path*. `tb_sw_aging` ran past its 240 s limit in a first stage
at a load average near 90 and took 83 s in this one.

### Drifting clocks

`tb_sw_drift` runs both switch cards at +100 and -100 ppm with the
endpoints spread as in the bridge's drift case. Every station sends once
first, so that only unicast crosses the cards later, and no endpoint sends
both classes, so no bulk frame is preempted. The same stimulus without its
`ppm` lines ran from `build/`:

| Stimulus | Fixed clocks | +100 and -100 ppm |
|---|---|---|
| `tb_sw_drift` | 558.0 ns, A.4 to A.1 | 557.0 ns, A.4 to A.1 |
| `tb_sw_drift_preempt` | 1,558.0 ns (3 `latency_600`), nothing lost | 1,555.5 ns (4 `latency_600`), frame 12 of B.5 to A.1 lost |

Drift did not move the worst latency at an output that takes one flow, so
the switch keeps 42 ns to the limit there. *Switch cut-through path*
expected it to lose the 30 ns that the bridge lost. The lookup came 320.0 to 336.0 ns after the first nibble under drift
against 322.4 to 332.0 ns at fixed clocks.

### A preempted frame runs dry at a switch output

`tb_sw_drift_preempt` has the flows of `tb_sw_basic`, so the link carries
bulk and express frames both ways. Under drift B.0 cut bulk seq 16 (B.5 to
A.1) for an express frame, A.1 started its copy with the 60-byte first
fragment in hand, sent it whole and ran dry before the last fragment
arrived:

    92271556 wire B.0 data class=bulk seq=16 len=294 ... frag=first end=mcrc bytes=60
    93567686 wire B.0 data class=express seq=17 len=134 ... frag=whole end=fcs bytes=138
    95663895 wire B.0 data class=bulk seq=16 len=294 ... frag=last end=fcs bytes=238
    95874881 assert waiting_for_last A.1 transmit MAC waited for a last word
    95936875 wire A.1 data class=bulk seq=15 len=294 ... frag=whole end=stomp bytes=296

No good copy follows, so the frame is lost (`once: frame 12 of B.5 to A.1
bulk was sent but never delivered at A.1`). At fixed clocks A.1 did not
overtake its input. This is an RTL fault, reported with the case.

### Frames held behind their ingress queue

In the same case frames from A.1 to B.5 took up to 1,558 ns at fixed
clocks and 1,555.5 ns under drift. Each waited at B.0 behind a frame from
A.0 to B.4 that had fully arrived but left B.4 only as fast as B.4 sent it,
and B.5's express frames preempted it there:

    47237746 arrive B.0 src=A.0 dst=B.4 class=bulk index=4 first=44859984 last=47239746
    47691098 wire B.4 data class=express seq=6 len=186 ... frag=whole end=fcs bytes=190
    49155245 assert latency_600 B.0 to B.5 took 1555482 ps
    49683298 wire B.4 data class=bulk seq=8 len=281 ... frag=last end=fcs bytes=225

The bench does not excuse this wait, and the specification does not say
whether the limit covers it, so the case stays a listed miss for both
reasons.

### Checker faults found on the way

The first version let a frame flood after every learn. The state after a
cluster of learns was taken with every part of the cluster done, so the
state without the learn stayed possible for the rest of the run, and 27 of
the 47 frames of `tb_sw_learning` could go either way. The count of such
frames, now a `note` line of the checker, showed it. After the fix 3 frames
are in a window.

The first lookup window ended at 320 ns, the budget's 304 ns and one cycle.
The bench measured 322.4 to 336.0 ns from its own first-nibble time, so the
window now ends at 352 ns and `run_tb.py` fails a run outside it.

| Window | First version | Now | Measured |
|---|---|---|---|
| lookup after the first nibble | 192 to 320 ns | 192 to 352 ns | 320.0 to 336.0 ns |
| learn request after the last nibble | up to 176 ns | up to 192 ns | 156.0 to 180.0 ns |
| learn written after the last nibble | 112 to 944 ns | 112 to 960 ns | 252.9 to 358.4 ns |

### Checks seen to fail

| Check | Bad input | What it printed |
|---|---|---|
| rule `learn`, flood after learning | `tests/cases/checker_bad_learn_flood.trace`, the `tb_sw_learning` trace with a copy of bulk frame 14 of B.5 to A.1 also delivered at A.0 (`make test-refmodel`) | `pass checker_bad_learn_flood rejected: line 409: learn: frame 14 of B.5 to A.1 bulk reached A.0 A.1, but the address tables send it to A.1` |
| rule `learn`, station move | `tests/cases/checker_bad_learn_move.trace`, frame 22 delivered at A.1 after its station moved to A.3 | `... line 465: learn: frame 22 of B.5 to A.1 bulk reached A.1, but the address tables send it to A.3` |
| rule `learn`, full set | `tests/cases/checker_bad_learn_full_set.trace`, the flood copies of express frame 7 of B.5 to A.0 removed after B.4 evicted A.0 | `... line 368: learn: frame 7 of B.5 to A.0 express reached A.0, but the address tables send it to A.0 A.1 A.2 A.3 B.4 B.6 B.7` |
| learn window from the `arrive` lines | the `tb_sw_learning` trace with the `arrive` line of A.1's first frame at A.1 moved 6 us later, `tools/llr_check.py --stamp end` | `FAIL line 362: learn: frame 10 of B.5 to A.1 bulk reached A.1, but the address tables send it to A.0 A.1 A.2 A.3 or A.0 A.1 A.2 A.3 B.4 B.6 B.7` |
| `run_tb.py` table timing | a log line with lookups up to 360 ns, through `timing_problems` | `requirement failed: card A asked for a lookup 322400 to 360000 ps after the first nibble, outside the checker's 192000 to 352000 ps` |
| `run_tb.py` table read, stations | the `tb_sw_station_move` log with the entry of A.1's station at port 1, through `check_learning` | `table: card A holds A.1 at port 1, wanted port 3` |
| `stim2cmd.py` | a group address; a fifth entry in set 4; a flow to A.3 when A.3 shares A.1's address; an address on the bridge | `03:00:00:00:00:01 is a group address`; `card A gets B.4 twice or a fifth entry in its set`; `A.3 has the address of A.1, so frames to it name A.1`; `address statements need a switch card` |
| `llr_check.py` rule `topology` | the same fifth entry and shared address | `topology: stimulus line 12: a fifth entry in its set, or an address written twice`; `topology: stimulus line 10: A.3 has the address of A.1, which frames to it must name` |

An early version also ran the switch rules on bridge stimuli, and 15 of
the edited bridge traces of `make test-refmodel` then crashed the checker
instead of failing their rule. Bridge stimuli now go through the reference
checker's own rules alone, and all of them are rejected as before.

### Not run or not checked

- The checker's aging rule. No case sends to a station after its entry may
  have aged out, so the rule ran only on `tb_sw_aging`, where it had nothing
  to judge.
- Floods that meet other traffic. A flood copy that meets a busy output is
  lost (`tb_sw_flood_busy`), so every flood in the new cases runs alone on
  its card.
- The endpoints' own order check (`deliver_order`) takes a gap in one flow
  at one endpoint for a loss. A flow that floods, is learned and floods
  again, or a station that leaves a port and comes back, leaves such a gap
  where nothing was lost. The new cases avoid both.
- The drop counter of the table (`TABLE_LEARN_DROPS`) is not read, although
  the learn window assumes that no learn is dropped.
- A cluster of more than six runs of learns in one set never occurred, so
  the checker's note for it was not seen.

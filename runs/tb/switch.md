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

## Results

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
  (see the test plan's Switch image limits).
- Drifting clocks on switch cards. The bridge measured 30 ns more under
  drift, which would take `tb_sw_basic` past the limit.
- The full-length rate runs; `tb_sw_r8_cross_input` is the 250 us version.

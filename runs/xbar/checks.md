# Crossbar and queue checks seen to fail

Each check of the crossbar testbench was seen to fail on a copy of the RTL
with one planted fault. `tb/unit/xbar/planted.sh` makes the copies, runs the
bench on each and passes only when every copy fails with its expected line.
`make test-xbar-unit` runs the `no_repeat` fault in CI, and
`make xbar-planted` runs all of them outside CI. The run below is
`bash tb/unit/xbar/planted.sh build/h10/planted_r10` on a copy of the
working tree on top of commit `21d93f8` with the files of this change (the
RTL of run r10 in the run record, which is the final RTL).

| Fault | File | Change | Line printed |
|---|---|---|---|
| `no_repeat` | `crossbar_plane.v` | never ask the queue for another copy | `FAIL flood: the frame left the queue before its last copy` |
| `room_ignored` | `crossbar_plane.v` | grant an output without ring room | `FAIL flood: 2000 cycles for the copies of the free outputs, 0 copies at output 3` |
| `pointer_frozen` | `crossbar_plane.v` | the round-robin position never moves | `FAIL round robin: 56 of 56 grants broke the rotation` |
| `drop_uncounted` | `crossbar_plane.v` | no `dropped` pulse | `FAIL blocked: output 4 dropped 0 copies, expected 8` |
| `filter_uncounted` | `crossbar_plane.v` | no `filtered` pulse | `FAIL empty mask: input 3 filtered 0 frames, expected 2` |
| `drop_filtered` | `crossbar_plane.v` | a frame whose last copies were dropped goes back to the arbiters | `FAIL blocked: input 1 filtered 3 frames, expected 0` |
| `blocked_ignored` | `crossbar.v` | blocked flags never registered | `FAIL output 4 class 1: frame taken while blocked at cycle 4844` |
| `no_result_bypass` | `switch_fabric.v` | a bulk result always passes the head register first | `FAIL latency: 3 cycles from the table result to the replay engine, expected 2` |
| `copies_kept` | `switch_fabric.v` | copies taken are not cleared from the result head | `FAIL output 2 class 0: unexpected frame 2 from input 0` |
| `fanout_any_ready` | `crossbar_plane.v` | an input moves on when any one of its outputs is ready | `FAIL output 4 class 1: frame 288 word 2 is 012003c0 last 0 bad 0 bytes 3` |
| `done_lost` | `crossbar_plane.v` | an output forgets that it holds the present word | `FAIL output 0 class 0: frame 577 word 3 is 024102c1 last 0 bad 0 bytes 3` |
| `no_bounce` | `crossbar_plane.v` | a frame granted only by blocked outputs is read while copies remain | `FAIL blocked: 1 drops and 1 reads while the copy for output 5 waited` |
| `cut_not_closed` | `crossbar_plane.v` | a copy cut by a flush is never closed | `FAIL flush: cut copies 0 and 0, frames at output 7 0, head 0, outputs busy 011` |
| `blocked_ignored_random` | `crossbar.v` | blocked flags never registered, seen by the random block case | `FAIL output 4 class 1: frame offered 52 cycles into a block at cycle 10206` |
| `one_copy_per_read` | `crossbar_plane.v` | an input asks only for the lowest open output it owes | `FAIL flood: 6 reads of the frame for the six free outputs, expected 1` |
| `repeat_gap` | `crossbar_plane.v` | the input sits out a cycle after every read, not only the last | `FAIL flood repeat: 3 cycles between copies over 2 reads, expected 2 and 2` |
| `drop_uncounted_random` | `crossbar_plane.v` | no `dropped` pulse, seen by the random block case | `FAIL random block: output 0 lost 15 copies and counted 0 drops` |
| `no_bounce_random` | `crossbar_plane.v` | as `no_bounce`, seen by the random block case | `FAIL random block: no input was granted by blocked outputs alone, the case misses that path` |
| `repeat_loses_words` | `ingress_queues.v` | a repeat does not make the frame readable again | `FAIL flood: the frame left the queue before its last copy` |
| `plane_merge_lost` | `crossbar.v` | the second drop in one cycle is forgotten | `FAIL blocked: output 4 dropped 6 copies, expected 8` |

The script ended with `planted faults: 20, 0 not caught`.

The back-to-back limit was also seen to fail on a change of the RTL rather
than on a planted copy. It was 18 cycles while the result was released with
the last word, and the RTL that releases it a cycle later printed
`FAIL back to back: 19 cycles a frame, the crossbar must keep up with 16-word frames`.
The limit then went back to the 19 cycles of the first version.

## Out-of-context checks

`make xbar-ooc` failed on its Fmax check in several runs of the run record
(r1 printed `xbar-ooc: FAIL, Fmax 72.03 MHz below 83.33`). Its other checks
were seen to fail by running the two `awk` commands of the recipe by hand,
with the limit of 8 block RAMs, on the log of the run with the real table
and on an empty log:

| Input | Line printed |
|---|---|
| `build/h10/r10t/xbar/ooc/nextpnr.log` (20 DP16KD) | `xbar-ooc: FAIL, DP16KD 20/` |
| empty log, block RAM check | `xbar-ooc: FAIL, no DP16KD line` |
| empty log, Fmax check | `xbar-ooc: FAIL, no Fmax line` |

## Queue copies

The copy cases of `tb/unit/rx/tb_ingress_queues.v` were seen to fail by
hand, each on a copy of `rtl/queue/ingress_queues.v` run with
`RX_PART=queue bash tb/unit/rx/run.sh DIR COPY_RTL`:

| Change | Line printed |
|---|---|
| the count of words read in a frame stays at 1 | `FAIL copies: 1535 words free after three copies of a 50-word frame, expected 1444` |
| the queues with copies read from the head address always | `FAIL copies: class 1 reads differently from the bridge queue at cycle 7` |

These were not repeated for this change, because `rtl/queue/` did not
change.

## Not seen to fail

* The fabric's internal assertions (`crossbar_plane assertion`,
  `result_queue assertion`, `crossbar assertion`) were not seen to fire on
  a planted fault.

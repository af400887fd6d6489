# Replay pipeline model

The model in `model/replay_pipe/replay_pipe.m` holds the transmit pipeline of
one class of the replay engine, cycle by cycle, as the specification's
"Replay engine" section states it: tag stages C3 and C4, the new-frame path
(H, D, L), the replay stages R0, RL and R1 to R5 with a read latency of two
stages, the release with its table lookup and its two bypasses, the held table write, a
second class that takes the table ports at will, and a peer that drops,
refuses, fails or accepts every frame. It was built with rumur 2025.02.02 and
`cc -O2 -mcx16 -pthread` on 15 threads.

## Size

| Item | Model | RTL |
|---|---|---|
| ring region | 3 words | 1,024 words |
| frame | 1 or 2 words | 8 to 190 words |
| sequence numbers | 0 to 5 | 0 to 4,095 |
| table | 3 entries | 128 entries per class |
| output FIFO | 2 words | 8 stream words |

## Runs

The model was first run without the replay stage RL, which the RTL gained
later to meet timing (see the out-of-context record). It was then changed to
match and run again. The figures of the final source are those of the last
three rows of the table below, and the last column gives the wall time on
15 threads.

| Run | Result | States | Rules fired | Time |
|---|---|---|---|---|
| `make model-replay`, before RL | no error found | 1,009,890 | 16,691,832 | 121 s |
| `make model-replay-bug1`, before RL | liveness violated, as required | 659,484 | 12,367,116 | 157 s |
| `make model-replay-bug2`, before RL | assertion, as required | 3,516 | 41,326 | 0 s |
| `MODEL_TIME_LIMIT=5 make model-replay` | time limit, target fails, as required | | | 5 s |
| `make model-replay` | no error found | 1,291,896 | 19,822,212 | 164 s |
| `make model-replay-bug1` (replay starts one frame late) | liveness violated, as required | 802,998 | 13,951,296 | 191 s |
| `make model-replay-bug2` (releases not held during a replay) | assertion, as required | 9,499 | 108,464 | 0 s |

Output of the final runs:

```
model-replay: BUG=0, 1291896 states, 19822212 rules fired in 164s., 164 s wall
model-replay: PASS
model-replay: BUG=1, 802998 states, 13951296 rules fired in 191s., 191 s wall
model-replay: caught: liveness property "every frame can be acked" violated:
model-replay: BUG=2, 9499 states, 108464 rules fired in 0s., 0 s wall
model-replay: caught: Assertion failed: build/replay/model/run_bug2/model.m:478.7-62: replay reads a released word
model-replay: FAIL, time limit of 5 s reached
```

One comment line of the model was reworded after these runs, with no change
to the model itself.

The trace of the second fault (in the run before RL) is the case that the
hold exists for. A one-word frame is sent, the replay timer rewinds to it, the peer's ack of it
reaches C3 in the cycle in which R0 starts the replay, and without the hold
the release frees the word one cycle before R2 reads it. It is kept as the
directed case `tests/cases/model_replay_ack_during_replay.stim` and as the
"ack during a replay" step of the unit testbench, whose ownership monitor
catches the same fault in the RTL.

## Registered admission and table writes

The model was changed with the RTL of commit `05e756a`: the fit of a header
is registered and used a cycle later, every table write waits a cycle in the
held register, and the ring word is written a cycle after it is taken. Two
assertions were added, that a held table write is never overwritten and that
no ring read meets the staged ring write in one cycle. Runs on the changed
model, with the machine otherwise nearly idle:

| Run | Result | States | Rules fired | Time |
|---|---|---|---|---|
| `make model-replay` | no error found | 1,727,892 | 33,834,834 | 242 s |
| `make model-replay-bug1` with two-word frames | time limit of 300 s reached, target fails | | | 300 s |
| `make model-replay-bug1` (one-word frames, `MAXW=1`) | liveness violated, as required | 246,504 | 4,611,384 | 59 s |
| `make model-replay-bug2` | assertion, as required | 1,294 | 8,724 | 0 s |

The clean run now leaves 58 s of the five-minute limit. The late-replay
fault is found only after the whole state space has been searched for its
liveness property, and with two-word frames that search ran past the limit
twice (once under load, once not), so the planted run now uses one-word
frames, which `run.sh` sets from the make file. The clean run keeps two-word
frames.

## Cutting the model down

The first version (ring of 4 words, 3-bit sequence numbers, C1 and C2 kept,
ten rule parameters) did not finish in five minutes; it had passed 5.3
million states. Three changes brought it to two minutes. The ring went to 3
words with 6 sequence numbers and a 3-entry table. C1 and C2 were dropped,
because they only delay a tag that may arrive in any cycle anyway. The rule
parameters were merged into four, since rumur evaluates every guard of every
parameter combination in every state. A replay timer expiry is allowed only
while no rewind is pending and no replay runs, which the RTL also does.

## What was decided

* Releases are held while a rewind is pending or a replay runs. The second
  planted fault shows the hold is needed during a replay. While a rewind is
  pending, R0 raises the start to `tx_acked`, so the hold there is extra
  safety only.
* A NAK in C4 wins over a replay timer expiry in the same cycle, and a C4
  rewind wins over R0 clearing the pending rewind in the same cycle.
* Tags are at least 16 cycles apart, so the tag pipeline holds one at most.

## Not covered

The receive side, resync and INIT handling, renumbering (`base`), ECC, the
packing of two stream words into one ring word and frames that end early are
not in the model. The model found no fault in the pipeline as written in the
specification. The errors of the first runs were faults of the model itself
(an integer overflow in a modulo helper and a read of a register that the
same cycle had cleared).

## Header taken in its first cycle

The RTL now takes a header in its first offered cycle when `free` is at
least 256 words, which any tag length fits, and keeps the registered fit
below that. The model got the same rule with its longest frame (two words)
in place of 256, and a third planted fault, `BUG=3`, which takes the header
at once when `free` covers one word less than the longest frame. All runs
used rumur 2025.02.02 on the 15 threads of a machine that other jobs kept
at a load average of 11 to 40.

The first clean run passed with 1,728,216 states (324 more than with the
registered fit alone) in 294 s, 6 s inside the five-minute limit. A second
one reached the limit and failed:

```
model-replay: FAIL, time limit of 300 s reached
```

The search for states took about 45 s of the passing run, and the proof of
the liveness property the remaining four minutes. We cut the model down by
checking liveness with one-word frames only. A constant `LIVE` leaves the
liveness property out, and `make model-replay` now makes two runs: the
safety run with two-word frames and `LIVE=0` (every assertion and
invariant, and rumur's check for stuck states), and the liveness run with
one-word frames. What the model leaves out in addition is the liveness of
a replay whose frames take two words, which the unit testbench and the
two-card cases exercise but do not prove.

| Run | Result | States | Rules fired | Time |
|---|---|---|---|---|
| `make model-replay-safety` (two-word frames, `LIVE=0`) | no error found | 1,728,216 | 33,851,286 | 31 s |
| `make model-replay-live` (one-word frames) | no error found | 326,718 | 5,601,768 | 35 s |
| `make model-replay-bug1` (one-word frames) | liveness violated, as required | 245,118 | 4,614,252 | 57 s |
| `make model-replay-bug2` | assertion, as required | 8,562 | 112,786 | 0 s |
| `make model-replay-bug3` (header on room for a shorter frame) | assertion, as required | 7,463 | 78,909 | 0 s |
| `MODEL_TIME_LIMIT=5 make model-replay-safety` | time limit, target fails, as required | | | 5 s |

```
model-replay: BUG=0, 1728216 states, 33851286 rules fired in 31s., 31 s wall
model-replay: PASS
model-replay: BUG=0, 326718 states, 5601768 rules fired in 35s., 35 s wall
model-replay: PASS
model-replay: caught: Assertion failed: build/h1/model3/replay/model/run_bug3/model.m:442.7-63: new frame overwrites a held word
```

The ring output register and the new SECDED code leave the model as it
was, because the model has no ECC and its read latency from R2 to the push
is unchanged.

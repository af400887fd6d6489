# Link protocol model runs

The model is `model/link/link.m`, preprocessed by cpp, turned into C by rumur
v2025.02.02-1 (Debian package), compiled with `cc -O2 -mcx16 -pthread` (gcc
12) and run on 15 cores. The commands are `make model-link` and
`make -j10 model-link-planted`. `model/link/check.sh` fails a run on a
missing tool, a time-out of 300 s, a missing states line or a verdict other
than the expected one. Compiling each checker takes about two minutes, which
is not counted in the limit.

The model follows the resync rules of the RTL of commit `05e756a`: the
transmit gate that drops frames in resync, the extra rewind by the INIT that
ends a resync, and an INIT that is never cut while a NAK can be cut once. The
later commits up to `e498e01` retimed the gate and the merge without a change
of rule. It also has the epoch rules of the Resync subsection (epoch 0 after
configuration, `lost` kept through a core reset), which the replay engine now
follows, and the stall-stomp requeue, which no RTL has yet.

## Final runs

| Run | States | Rules fired | Checker time | Verdict |
|---|---|---|---|---|
| simplex | 9,413,937 | 27,842,032 | 160 s | no error |
| resync | 16,012,003 | 75,795,083 | 307 s | no error |
| duplex | 37,170,916 | 121,722,487 | 466 s | no error |
| flow | 68,661,888 | 254,870,480 | 554 s | no error |
| configure | 3,883,387 | 18,702,397 | 41 s | no error |
| requeue | 134,242 | 323,491 | 1 s | no error |

All six come from one `make model-link BUILD=build/h4 MODEL_LINK_LIMIT=900`
(40 minutes with compiling), run while the machine was shared at a load
average of 15 to 45. The limit was raised for that run because the same
target with the default 300 s had stopped at the resync run (14,450,000
states explored when the limit struck, load near 45). The first four runs
found exactly the states and rules of the earlier runs below, so the new
fields and rules change nothing where configuration and the requeue are
off, and only their times grew with the load. On an idle machine the earlier
runs took 57 to 241 s.

A second `make model-link BUILD=build/h4` with the default limit, started
when the load had fallen to about 15, passed simplex (59 s), resync (94 s)
and duplex (208 s) and then stopped at the flow run, which reached the limit
at 33,360,000 states while the load rose to 55. The configure and requeue
runs had passed earlier with the default limit and the same flags, in 92 s
and 2 s. So no single run of the target with the default limit has passed
all six on this shared machine, and the flow run, with 59 s to spare on an
idle machine, is the one that the load pushes over.

```
flow: FAIL, time limit of 300 s reached
	 thread 12: 33360000 states explored in 298s, with 7915565 ru
```

```
simplex: PASS, 9413937 states, 27842032 rules fired in 160s. (Rumur version v2025.02.02-1, 161s wall)
resync: PASS, 16012003 states, 75795083 rules fired in 307s. (Rumur version v2025.02.02-1, 307s wall)
duplex: PASS, 37170916 states, 121722487 rules fired in 466s. (Rumur version v2025.02.02-1, 467s wall)
flow: PASS, 68661888 states, 254870480 rules fired in 554s. (Rumur version v2025.02.02-1, 556s wall)
configure: PASS, 3883387 states, 18702397 rules fired in 41s. (Rumur version v2025.02.02-1, 41s wall)
requeue: PASS, 134242 states, 323491 rules fired in 1s. (Rumur version v2025.02.02-1, 1s wall)
```

## Runs before the epoch rules

| Run | States | Rules fired | Checker time | Verdict |
|---|---|---|---|---|
| simplex | 9,413,937 | 27,842,032 | 62 s | no error |
| resync | 16,012,003 | 75,795,083 | 57 s | no error |
| duplex | 37,170,916 | 121,722,487 | 148 s | no error |
| flow | 68,661,888 | 254,870,480 | 241 s | no error |

All four come from one `make model-link`, run while other builds shared the
machine (load average 4 to 14). That run also had a fifth configuration,
`resync-keep-ring`, which failed as described under *The card kept its ring
across a reset*; after the RTL was changed it moved to the must-fail runs as
`spec-reset-keeps-ring`. The flow run leaves 59 s of the limit.

```
simplex: PASS, 9413937 states, 27842032 rules fired in 62s. (Rumur version v2025.02.02-1, 62s wall)
resync: PASS, 16012003 states, 75795083 rules fired in 57s. (Rumur version v2025.02.02-1, 57s wall)
duplex: PASS, 37170916 states, 121722487 rules fired in 148s. (Rumur version v2025.02.02-1, 148s wall)
flow: PASS, 68661888 states, 254870480 rules fired in 241s. (Rumur version v2025.02.02-1, 241s wall)
resync-keep-ring: FAIL, Assertion failed: resync-keep-ring.m:234.5-73: frame delivered twice
resync-keep-ring: 155981 states, 541453 rules fired in 1s.
```

| Run | Expected error | States | Checker time | Verdict |
|---|---|---|---|---|
| planted-no-end-rewind | frame dropped at the gate left to the replay timer | 938 | 0 s | caught |
| planted-late-replay | link still stalled after the last fault, or the gate error | 395 | 0 s | caught (gate error) |
| planted-single-answer | link still stalled after the last fault | 917 | 0 s | caught |

These and the rules as first written below come from one
`make -j10 model-link-planted`, which exited with status 0. The checker runs
on 15 threads, so the first error it meets, and with it the states explored,
differ from run to run. An earlier run of the same target reported 990, 385
and 1,245 states for the three plants and 16,690,157 for `SPEC_INIT_CUT`.
`spec-reset-keeps-ring` was added to the target after that run and was run
alone (`make model-link-spec-reset-keeps-ring`): caught, frame delivered
twice, 46,361 states in 0 s.

```
planted-single-answer: CAUGHT, link still stalled after the last fault
planted-single-answer: 917 states, 1710 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
spec-rx-in-resync: CAUGHT, Assertion failed: spec-rx-in-resync.m:234.5-73: frame delivered twice
spec-rx-in-resync: 2414 states, 4618 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
planted-no-end-rewind: CAUGHT, frame dropped at the gate left to the replay timer
planted-no-end-rewind: 938 states, 1806 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
spec-ack-no-window: CAUGHT, ack frees ring slots that hold no frame
spec-ack-no-window: 1906 states, 3883 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
spec-timer-in-pause: CAUGHT, resync from replay timeouts without any frame lost
spec-timer-in-pause: 206996 states, 562234 rules fired in 1s. (Rumur version v2025.02.02-1, 1s wall)
spec-tx-in-resync: CAUGHT, Assertion failed: spec-tx-in-resync.m:237.5-77: frame lost, a later one delivered
spec-tx-in-resync: 14844 states, 41517 rules fired in 1s. (Rumur version v2025.02.02-1, 1s wall)
spec-epoch-every-cause: CAUGHT, recorded epoch lags too far, an 8-bit epoch could wrap onto it
spec-epoch-every-cause: 166 states, 279 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
planted-late-replay: CAUGHT, frame dropped at the gate left to the replay timer
planted-late-replay: 395 states, 649 rules fired in 0s. (Rumur version v2025.02.02-1, 0s wall)
spec-init-cut: CAUGHT, link still stalled after the last fault
spec-init-cut: 33064011 states, 100508535 rules fired in 195s. (Rumur version v2025.02.02-1, 196s wall)
```

`SPEC_INIT_CUT` needed 195 s in this run, so it is the planted run closest
to the limit.

## Epochs after configuration, a second core reset, and the stall-stomp requeue

Three rules went into the model together with the Resync text that settles
them. A card that is configured again starts at epoch 0, which no port
records, and takes its first real epoch from the peer's echo plus one. The
`lost` flag has no reset, so a second core reset while it is set keeps the
epoch. In the switch image a stall-stomped bulk frame is queued again under
the next new number of its class, ahead of the rest of its flow.

Configuration is a new event of the event budget (`-DCONFIG=1`): both wires
are flushed, the card's link state is reset and its epoch comes back at 0,
while the peer keeps the epoch it recorded. `PLANT_CONFIG_EPOCH` is the old
behaviour, in which the reset after configuration stepped the epoch register
from its configuration value, and lets that value be the one the peer
recorded. It is caught at once: the peer takes the INIT with `lost` as a
duplicate, does not renumber, and applies its ack of 0 to the old numbering.

```
Rule "send new frame", stomp: false, cut: false, c: Bulk, p: Sender fired.
Rule "receive", fault: Clean, room: true, p: Listener fired.
Rule "send standalone ACK", p: Listener fired.
Rule "receive", fault: Clean, room: true, p: Sender fired.
Rule "configuration", same: true, p: Listener fired.
Rule "send INIT", resync: true, p: Listener fired.
Rule "receive", fault: Clean, room: true, p: Sender fired.
	ack outside the transmit window
```

The second core reset needed no change of the model, whose reset already
kept the epoch while `lost` was set, because the specification said so. The
card cleared `lost` on a core reset and stepped the epoch. `PLANT_RESET_CLEARS_LOST`
does the same in the model, and the lag check reports it after three resets
in the resync configuration. The real failure, an epoch that wraps onto the
peer's record, needs 255 resets and is out of reach of any run.

The requeue run (`-DREQUEUE=1`) adds a stall-stomp rule for new bulk frames.
Its first run failed, and the fault was in the model. The rule that lets a
port in resync number a new frame and drop it at the gate took the next frame
of the source while a requeued frame was still waiting, so the requeued frame
was skipped. That rule now takes the requeued frame first, like the send
rule. `PLANT_REQUEUE_LATE` sends the next frame of the source before the
requeued one, and `PLANT_REQUEUE_OLD_NUMBER` keeps the good copy in the slot
of the stomped frame and sends it again under that number. The receiver has
already accepted that number for the stomped copy, so it drops the good copy
as a duplicate.

The first sizes tried for both runs did not finish in 300 s while the machine
ran at a load average of 30 to 60: the configure run with the sizes of the
resync run (modulo 8, two faults, three events, one refusal) and the requeue
run with both classes and the upstream stomp, or with two faults, two events
and one refusal. Both were cut down to the sizes in the specification's
configuration table.

| Run | Before | After |
|---|---|---|
| configure, resync sizes | time limit at 11,460,000 states explored (load near 55) | modulo 4, 2 faults, 3 events, no refusal: 3,883,387 states in 92 s, no error |
| requeue, first run | frame lost, a later one delivered (7,937 states), model fault | 63,959 states in 1 s, no error (bulk, no stomp) |
| requeue, both classes | time limit at 13,040,000 states explored | bulk with stomp: 134,242 states in 2 s, no error |
| requeue, 2 faults, 2 events, 1 refusal | time limit of 300 s | not kept |

### Planted bugs and rules as first written, with the epoch rules

`make -j1 -k model-link-planted BUILD=build/h4 MODEL_LINK_LIMIT=900` ran every
must-fail configuration once, one at a time. Thirteen of the fourteen were
caught as expected. `spec-tx-in-resync` reported an ack outside the transmit
window instead of the lost frame that its pattern asked for. In that trace
the sender sends a frame in resync (the rule as first written), is reset a
second time with `lost` still set, so its epoch stays, and then takes a
duplicated answer in normal operation whose ack counts the frame that the
receiver took in resync. Both errors come from the same wrong rule, and which
one the threads meet first varies, as it did for the late-replay plant, so
the pattern now accepts either.

| Run | Expected error | States | Verdict |
|---|---|---|---|
| planted-late-replay | link still stalled after the last fault, or the gate error | 390 | caught (stall) |
| planted-single-answer | link still stalled after the last fault | 637 | caught |
| planted-no-end-rewind | frame dropped at the gate left to the replay timer | 333 | caught |
| planted-config-epoch | ack outside the transmit window, or a frame delivered twice or lost | 1,234 | caught (ack) |
| planted-reset-clears-lost | recorded epoch lags too far | 124 | caught |
| planted-requeue-late | frame lost, a later one delivered | 1,333 | caught |
| planted-requeue-old-number | frame lost, a later one delivered | 2,711 | caught |
| spec-rx-in-resync | frame delivered twice | 1,887 | caught |
| spec-tx-in-resync | frame lost, a later one delivered | 138,599 | FAIL, ack outside the transmit window |
| spec-ack-no-window | ack frees ring slots that hold no frame | 836 | caught |
| spec-timer-in-pause | resync from replay timeouts without any frame lost | 376,013 | caught |
| spec-epoch-every-cause | recorded epoch lags too far | 51 | caught |
| spec-init-cut | link still stalled after the last fault | 25,608,031 (169 s) | caught |
| spec-reset-keeps-ring | frame delivered twice | 81,550 | caught |

After the pattern was widened, `make model-link-spec-tx-in-resync BUILD=build/h4`
(default limit) reported:

```
spec-tx-in-resync: CAUGHT, ack outside the transmit window
spec-tx-in-resync: 106550 states, 340793 rules fired in 1s. (Rumur version v2025.02.02-1, 1s wall)
```

## Resync rules of the card

The earlier model held the data frames of a port in resync and sent them
after it. It now drops, at the gate, every frame of the ring that is due
while the port is in resync and leaves it in the ring. The INIT that ends the
resync rewinds each class to its ack numbers even when its epoch is not new,
so the dropped frames go out after the exchange. A port in resync without
`lost` can also number a new frame and drop it at the gate, which stands for
a frame taken just before the entry. A data frame may cut a NAK once, and the
NAK then goes out whole before the next data frame. A ghost flag per ring
slot marks a frame dropped at the gate until a rewind passes over it, and a
replay timeout of a class that still holds such a frame is an error.

Against the previous record the states grew by 15 % in the simplex run
(from 8,195,447), by 40 % in the resync run (from 11,459,471) and by 31 % in
the duplex run (from 28,413,656). The flow run has exactly the states it had
before, because it has no resync cause and only one port sends data, so
neither the gate nor a NAK cut can occur there.

## Planted bugs

`PLANT_NO_END_REWIND` leaves out the extra rewind, so the INIT that ends a
resync rewinds only when its epoch is new. In the trace below the listener
NAKs frame 0, which arrived with a bad FCS, and the sender loses its receive
clock before the NAK arrives. Frame 1, taken just before the entry, is
dropped at the gate. The listener's answer carries an epoch that the sender
recorded before, so nothing sends frame 1 again until the replay timer, and
the checker stops there.

```
Rule "send new frame", stomp: false, cut: false, c: Bulk, p: Sender fired.
Rule "receive", fault: FcsFail, room: true, p: Listener fired.
Rule "send NAK", c: Bulk, p: Listener fired.
Rule "receive clock lost", p: Sender fired.
Rule "new frame dropped at the gate", c: Bulk, p: Sender fired.
Rule "send INIT", resync: true, p: Sender fired.
Rule "receive", fault: Clean, room: true, p: Listener fired.
Rule "send INIT", resync: false, p: Listener fired.
Rule "receive", fault: Clean, room: true, p: Sender fired.
Rule "replay timeout", c: Bulk, p: Sender fired.
	frame dropped at the gate left to the replay timer
```

`PLANT_LATE_REPLAY` makes every rewind start one frame after the one asked
for, and `PLANT_SINGLE_ANSWER` is the old INIT rule, in which a port answers
only an INIT with a new epoch. Before the gate was added, both were caught
by the stall check.
With the gate, the late rewind can also leave a frame dropped at the gate
behind at the end of a resync, and the checker reports whichever error it
meets first. One run of `make model-link-planted` reported the gate error
for planted-late-replay (307 states), which the check then took as a miss,
so its expected error now accepts both.

## Rules as first written

Each rule that the model added to the specification is kept as a `SPEC_*`
macro in the same source, and `make model-link-planted` now runs each one and
requires its error. The configurations of the earlier runs were not recorded,
so the macros run in the resync configuration (the timer rule in the flow
configuration and the INIT cut in the duplex configuration).

| Macro | Rule as first written | Checker reports | States |
|---|---|---|---|
| `SPEC_RX_IN_RESYNC` | a port in resync handles data frames | frame delivered twice | 2,414 |
| `SPEC_TX_IN_RESYNC` | a port in resync sends data frames | frame lost, a later one delivered | 14,844 |
| `SPEC_ACK_NO_WINDOW` | acks are applied without a window check | ack frees ring slots that hold no frame | 1,906 |
| `SPEC_TIMER_IN_PAUSE` | the replay timer runs while paused | resync from replay timeouts without any frame lost | 206,996 |
| `SPEC_EPOCH_EVERY_CAUSE` | every resync cause increments the epoch | recorded epoch lags too far | 166 |
| `SPEC_INIT_CUT` | a data frame may cut an INIT once | link still stalled after the last fault | 33,064,011 |

`SPEC_TX_IN_RESYNC` used to report an ack outside the transmit window. In
the resync configuration it now reports a lost frame first. In the trace of
its first run the sender is reset,
sends new frames numbered from zero in resync, and the receiver, which has
not yet seen the INIT with `lost`, takes the second of them as the frame
after the one it took before the reset. `SPEC_INIT_CUT` is new. It lets a
data frame cut an INIT once, as the rule before `05e756a` did. The answer to
an INIT then goes out behind a replayed frame that the peer, still in
resync, drops, and the timer expiries after the budget pass the limit.

## The card kept its ring across a reset

The model empties the ring of a port whose link state is reset, because the
Resync rules allow those frames to be lost. The card instead renumbers its
unacked frames from zero and kept them (`base` = `tx_acked` on a renumber
in the replay class, up to commit `1757ebf`). The macro `RESET_KEEPS_RING` does the same, and the
resync configuration with it fails at once. The trace below is from the
first run of it (88,834 states). The final run found the same repeat after
one more refused copy of frame 0 (155,981 states).

```
Rule "send new frame", stomp: false, cut: false, c: Bulk, p: Sender fired.
Rule "link state reset", p: Sender fired.
Rule "send INIT", resync: true, p: Sender fired.
Rule "receive", fault: Clean, room: true, p: Listener fired.
Rule "receive", fault: Clean, room: true, p: Listener fired.
Rule "send INIT", resync: false, p: Listener fired.
Rule "receive", fault: Clean, room: true, p: Sender fired.
Rule "send from ring", cut: false, c: Bulk, p: Sender fired.
Rule "receive", fault: Clean, room: true, p: Listener fired.
	Assertion failed: frame delivered twice
```

The sender sends frame 0 and is reset before the listener takes it. The
listener takes frame 0 and then the INIT with `lost`, so its ack never
reaches the sender. The sender keeps frame 0 as unacked, the listener sets
`expected` to zero on the INIT, and the rewind at the end of the resync sends
frame 0 again, which the listener takes as new. The Resync rules allow a repeat only of a frame
that the reset port itself had taken, so either the card must drop its ring
on a reset of its own link state, or the rules must also allow the peer to
take again the frames held in the reset port's ring. We kept the rules and
changed the card: on a reset of its own link state the replay class now
gives up its unacked frames (`tx_acked` and `base` move to `tx_next`), and
the replay unit testbench fails if a link reset leaves one behind (seen
failing on the old RTL: `link reset keeps unacked frames in the ring`). The
run is now `spec-reset-keeps-ring` in `make model-link-planted`, where it
must report the repeat.

## What failed on the way, and the fix

The first model had no budgets, absolute epochs and a rumur `liveness`
property, and it did not finish within 300 s. Budgets of faults, causes and
refusals, epochs held as lags, and a count of timer expiries after the
budget (in place of `liveness`) brought it within the limit. Timers fire
only when the wires are empty and nothing is due, in the order of the timer
table, because otherwise the expiry count fired on schedules that real
timers cannot produce. The checker was too strict three times on what may be
missing after resets, and the allowance is now the sender's source position
at each reset. Two failures led to rules: acks in a PAUSE tag are applied,
and data frames are held back while an INIT is due.

With the card's resync rules, the first `make model-link` stopped at the
duplex run, which reached the limit with 35,650,000 states explored and 7 in
the queue while the load average was near 35. The same checker, run again
by hand with a limit of 900 s at a load average near 15, finished in 171 s,
and in the final run in 148 s. No configuration was cut down for it. The first `make -j10
model-link-planted` reported the gate error for planted-late-replay (307
states) instead of the stall, because a late rewind at the end of a resync
also leaves a dropped frame behind. The check accepts either error now.

| Run | Before | After |
|---|---|---|
| duplex | time limit at 35,650,000 states (load near 35) | 37,170,916 states in 148 s, no error |
| planted-late-replay | FAIL, gate error where the stall was expected | caught, either error accepted (the gate error in the final run) |
| spec-tx-in-resync | ack outside the transmit window (earlier model) | frame lost, a later one delivered |

Each counterexample of the earlier work is a directed case in
`tests/cases/model_*.stim`. No case was written for the gate, the extra
rewind or the kept ring in this work.

## Not checked

- No run combines both classes, data both ways and resets.
- The class FIFO between the ring and the gate is not modelled, so a head
  queued across a renumbering, an INIT rewind or a reset, and a frame
  numbered between an INIT and its rewind, cannot occur in the model.
- A NAK or INIT inside a bulk frame, between its tag and its end, is not
  modelled.
- The stomp mark is never dropped in the ring.
- The timer order bounds NAK and replay expiries only against the INIT
  period and each other, not by the ratio of their periods.
- `model/link/check.sh` was seen earlier to fail on a time-out and on a
  missing tool. With the expected error now a regular expression, it was
  run on the no-end-rewind plant with a pattern that does not match
  (`wrong-expect: FAIL, expected the error "link still stalled after the
  last fault|frame delivered twice"`). A log without its states line was not
  provoked.
- Configuration is checked only with bulk frames one way, modulo 4 and no
  refusal, and the stall-stomp requeue only with bulk frames one way and a
  budget of one fault and one resync cause.
- No two-card case exercises the requeue, which the switch image has not
  built. The configuration and second-reset cases (`tb_reset_config`,
  `tb_reset_core_twice`) came after these runs and are not counterexamples
  of the model.
- The RTL follows the epoch rules, and the replay unit testbench checks the
  epoch after configuration and after a second core reset, but the card's
  RTL is not model-checked against them.

# Address table unit testbench and its checks

`make test-table-unit` lints `address_table` and its out-of-context wrapper
with `verilator --lint-only -Wall` (clean, one waiver for the address bits
that the tag leaves out), then runs `tb/unit/table/tb_address_table.v` in
Icarus and fails unless the log ends in `tb_address_table: PASS`. The run
takes 29 s on this machine. The figures below come from the RTL of
`rtl/switch/address_table.v` with two copies of every way (sha256 prefix
`31417e7335729801`, not yet committed, on top of `beab6a9`), run with
`make test-table-unit BUILD=build/h14/v3` on a copy of the tree.

## What the testbench checks

The testbench keeps its own model of the table: every set and way with its
address, port, static flag and age, and the learn, sweep, flush and host
rules of the specification's Address table section, written again from the
text. Every result is compared with the mask and class that the model gives
for the address in the cycle of the request, and it must arrive within 4
cycles, once, and in order per input. Host reads are compared field by field
with the model's way, so way placement, replacement and ages are checked
exactly. The count of `learn_dropped` pulses is compared with the model's
drops. A monitor fails any two lookups of one input in successive cycles,
and the two copies of every way are compared entry by entry after the clear,
after learns, after every aging tick, after flushes and after the random
mix (45 comparisons in the final run).

| Case | What it drives |
|---|---|
| clear after reset | eight lookups while the clear runs, all flood |
| empty table | lookups from all eight inputs at once, then each input alone (latency 3 on every input) |
| learning | eight learns in one cycle, then two bursts of lookups from all eight inputs two cycles apart, including the source filter |
| group addresses | broadcast and multicast destinations flood, a group source address is not learned |
| full set | four learns into set 700 with ages 1 and 0, then a fifth that replaces the oldest dynamic way |
| station move | one address learned on port 2, then on port 6 |
| static entries | a set of four static host entries, a learn into it dropped, a learn of a static address on another port ignored, six sweeps that leave them |
| aging | age time 8 at a scaled tick: an entry is still present after 6 ticks and gone after 8, a relearned one stays, age time 0 starts no sweep |
| flushes | one port's dynamic entries, then its static ones too, all dynamic entries, then everything |
| host commands | a write to the wrong set and of a group address refused, a write that clears a duplicate in another way, delete, and a write with valid low |
| same-cycle learns | two inputs learn one address in one cycle, either port accepted |
| busy learns | two waves of eight learns two cycles apart: seven drop pulses, one of the second wave learned |
| contention | eight lookups at once in four engine phases, with a learn and a host read started in the same cycle; the worst latency must be exactly 4 |
| full lookup burst | every input asks every second cycle for 200 rounds, with a learn and a host read pending; the engine must serve neither during the burst and both after it, and the worst latency must be exactly 4 |
| random lookups | 3,000 cycles, each input every 2 to 5 cycles |
| learns under lookup load | 100 learns while inputs 2, 3 and 6 ask every 2 to 5 cycles into a set of four static entries, so that engine reads have to move to copy 1 |
| random mix | 400 rounds of learns, lookup bursts, host reads, writes and deletes and sweeps over 32 addresses in four sets |
| reset | reset in mid-traffic, lookups in the first cycle after it, a learn during the clear into a set the clear had not reached |
| spacing assertion | two lookups of input 3 in successive cycles at the end of the run; the table's assertion must fire exactly once, and it must not have fired before |

Final run:

```
INFO clear after reset took 1027 cycles, with eight lookups in them
INFO lookup latency without contention 3 cycles, every input
INFO lookup latency with all eight inputs at once: at most 4 cycles
INFO every input every second cycle: 1600 results, worst latency 4 cycles
INFO random lookups: 8945 results, latency 3 to 4 cycles
INFO 100 learns under lookup load, 47 engine reads on copy 1
INFO 11805 results checked, 8 learn drops, copies compared 45 times
tb_address_table: PASS
```

| Figure | Two lanes (`d383cf9`) | Four lanes |
|---|---|---|
| latency, one input alone | 3 | 3 |
| latency, all eight inputs at once, learn and host command pending | 6 | 4 |
| minimum spacing of two lookups of one input | 4 cycles | 2 cycles |
| results checked | 5,913 | 11,805 |

## Each check seen to fail

`make test-table-plants BUILD=build/h14` runs `tb/unit/table/planted.sh`,
which copies the RTL, plants one fault with sed and runs the testbench. A
fault counts as caught only when the run fails with the named check. All
twelve were caught (`planted faults: 12, 0 not caught`).

| Fault planted | Check that caught it |
|---|---|
| source filter removed | `FAIL 1194: wrong result mask` |
| static ways may be replaced by learning | `FAIL 5709: learn into a set of static entries not dropped` |
| the odd input of a lane always waits a cycle | `FAIL 1076: lookup latency without contention is not 3 cycles` |
| sweep ages static entries | `FAIL 30359: host read: valid differs` |
| flush of one port takes every port | `FAIL 51408: host read: valid differs` |
| entries removed one sweep early | `FAIL 42961: wrong result mask` |
| learn on a new port does not move a fresh entry | `FAIL 5589: wrong result mask` |
| learns taken during the clear after reset | `FAIL 172154: host read: valid differs` |
| engine writes reach copy 0 only | `FAIL 1038: copies differ` |
| sweep writes skip copy 1 | `FAIL 5411: copies differ` |
| engine writes while a lookup arrives | `FAIL 1192: wrong result mask` |
| engine reads copy 0 while lane 1 is busy | `FAIL 70336: host read: valid differs` |

The row for the issue slots of the two-lane table is gone with its line.
The odd-input fault replaces it as the latency fault. The last fault passed
the first four-lane testbench, because every case then waited for the
engine before it looked up, so no engine read ever met a busy lane 1. The
case of learns under lookup load was added for it, and it also fails on
that fault with `no engine read on copy 1 under lookup load`.

The spacing assertion in the RTL is seen to fire in every run by the last
case (`address_table assertion: lookups of one input in successive cycles
(00001000)`), and the testbench fails if it does not.

The busy-learns case first failed on the four-lane RTL with `busy learns:
expected seven drop pulses`, after the learn choice was registered for
timing. An idle engine now takes a learn two cycles after its
`learn_valid` instead of one, so every learn of a second wave one cycle
later was dropped. The case now sends the second wave two cycles after the
first, and the specification gives the new timing.

## Not checked

* The model is written from the same specification as the RTL, so a rule
  that is wrong in the specification passes in both.
* Lookups are checked against the table as it stands at the request, and
  the testbench waits for the engine before it looks up an address that a
  learn or host command may change. The outcome of a lookup that meets a
  write is given in the specification's table of requests that meet, but
  only the order of two learns of one address is driven at the same cycle.
* The block RAM's undefined read when a read meets a write of the same
  address is not modelled by the simulation, which returns the old data.
  That no lookup meets an engine write is shown by the planted write fault
  failing, not by an assertion in the RTL.
* Aging is checked with age times 4 and 8 only, and never with the
  default 300 or a change of age time while the counter runs.
* A flush or sweep that runs while learns arrive is not driven, nor a host
  command that waits behind a walk.
* How often learns are dropped at the worst learning load was not measured.
* Coverage was not measured.

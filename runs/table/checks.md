# Address table unit testbench and its checks

`make test-table-unit` lints `address_table` and its out-of-context wrapper
with `verilator --lint-only -Wall` (clean, one waiver for the address bits
that the tag leaves out), then runs `tb/unit/table/tb_address_table.v` in
Icarus and fails unless the log ends in `tb_address_table: PASS`. The last
run took 27 s on this machine. All figures here come from the RTL of
`rtl/switch/address_table.v` as delivered with this record (sha256 prefix
`5fa1992e3bd2c522`, not yet committed, on top of `854e55c`).

## What the testbench checks

The testbench keeps its own model of the table: every set and way with its
address, port, static flag and age, and the learn, sweep, flush and host
rules of the specification's Address table section, written again from the
text. Every result is compared with the mask and class that the model gives
for the address in the cycle of the request, and it must arrive within 6
cycles, once, and in order per input. Host reads are compared field by field
with the model's way, so way placement, replacement and ages are checked
exactly. The count of `learn_dropped` pulses is compared with the model's
drops. A monitor fails any lookup sent while the previous one of its input
still waits.

| Case | What it drives |
|---|---|
| clear after reset | eight lookups while the clear runs, all flood |
| empty table | lookups from all eight inputs at once, and one alone (latency 3) |
| learning | eight learns in one cycle, then two bursts of lookups from all eight inputs, including the source filter |
| group addresses | broadcast and multicast destinations flood, a group source address is not learned |
| full set | four learns into set 700 with ages 1 and 0, then a fifth that replaces the oldest dynamic way |
| station move | one address learned on port 2, then on port 6 |
| static entries | a set of four static host entries, a learn into it dropped, a learn of a static address on another port ignored, six sweeps that leave them |
| aging | age time 8 at a scaled tick: an entry is still present after 6 ticks and gone after 8, a relearned one stays, age time 0 starts no sweep |
| flushes | one port's dynamic entries, then its static ones too, all dynamic entries, then everything |
| host commands | a write to the wrong set and of a group address refused, a write that clears a duplicate in another way, delete, and a write with valid low |
| same-cycle learns | two inputs learn one address in one cycle, either port accepted |
| busy learns | two waves of eight learns in successive cycles: seven drop pulses, one of the second wave learned |
| contention | eight lookups at once in each of the four slot phases, with a learn and a host read started in the same cycle |
| random lookups | 3,000 cycles, each input every 4 to 7 cycles, near the table's two issues a cycle |
| random mix | 400 rounds of learns, lookup bursts, host reads, writes and deletes and sweeps over 32 addresses in four sets |
| reset | reset in mid-traffic, lookups in the first cycle after it, a learn during the clear into a set the clear had not reached |

Final run:

```
INFO clear after reset took 1029 cycles, with eight lookups in them
INFO lookup latency without contention 3 cycles
INFO lookup latency with all eight inputs at once: at most 6 cycles
INFO random lookups: 4817 results, latency 3 to 6 cycles
INFO 5913 results checked, 8 learn drops
tb_address_table: PASS
```

## Each check seen to fail

`make test-table-plants BUILD=build/h7` runs `tb/unit/table/planted.sh`,
which copies the RTL, plants one fault with sed and runs the testbench. A
fault counts as caught only when the run fails with the named check. All
eight were caught (`planted faults: 8, 0 not caught`).

| Fault planted | Check that caught it |
|---|---|
| source filter removed | `FAIL 1116: wrong result mask` |
| static ways may be replaced by learning | `FAIL 5645: learn into a set of static entries not dropped` |
| port A ignores its slot owner | `FAIL 66469: result later than 6 cycles` |
| sweep ages static entries | `FAIL 30295: host read: valid differs` |
| flush of one port takes every port | `FAIL 51377: host read: valid differs` |
| entries removed one sweep early | `FAIL 42918: wrong result mask` |
| learn on a new port does not move a fresh entry | `FAIL 5524: wrong result mask` |
| learns taken during the clear after reset | `FAIL 173295: host read: valid differs` |

The slot fault passed the first version of the random lookup case, in which
each input asked with probability one in four per cycle. The case now sends
from every input every 4 to 7 cycles, and the fault fails it. The clear
fault passed until the reset case gained its learn during the clear.

With Icarus missing from `PATH`, `make test-table-unit` stops with
`make: iverilog: No such file or directory` and exit status 2.

## Not checked

* The model is written from the same specification as the RTL, so a rule
  that is wrong in the specification passes in both.
* Lookups are checked against the table as it stands at the request, and
  the testbench waits for the engine before it looks up an address that a
  learn or host command may change. The outcome of a lookup that meets a
  write is given in the specification's table of requests that meet, but
  only the order of two learns of one address is driven at the same cycle.
* Aging is checked with age times 4 and 8 only, and never with the
  default 300 or a change of age time while the counter runs.
* A flush or sweep that runs while learns arrive is not driven, nor a host
  command that waits behind a walk.
* Learns are dropped in the testbench only by the two directed cases. How
  often drops occur at the worst learning load was not measured.
* Coverage was not measured.

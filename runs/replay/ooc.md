# Replay engine, out of context

The figures of this first section are from the engine alone, before its
ports were registered in the wrapper described in the last section. At that
time `make replay-ooc` synthesized `replay_engine` alone with `synth_ecp5` (Yosys
0.69) and placed and routed it with nextpnr-ecp5 0.11.1 for the LFE5U-85F,
CABGA381, speed grade 7, `--out-of-context --freq 62.5 --placer static`, on
the default seed. The target failed unless it found 9 DP16KD, at most 32 LUT
RAM cells and an Fmax of at least 83.33 MHz in the nextpnr log.

## Figures

| Item | Value |
|---|---|
| LUT4 (Yosys) | 2,079 |
| CCU2C (Yosys) | 357 |
| TRELLIS_COMB (nextpnr) | 3,185 |
| TRELLIS_FF | 1,397 |
| DP16KD | 9 (4 per ring region, 1 table) |
| TRELLIS_DPR16X4 | 23 (output FIFOs) |
| Fmax, `clk` | 92.23 MHz (target 83.33 MHz) |

The critical path runs from `express_class.rewind_seq` through the R0 window
check into the mode register: 10.85 ns, of which 2.79 ns is logic and
8.06 ns routing.

```
Info: Max frequency for clock 'clk': 92.23 MHz (PASS at 62.50 MHz)
Info: 2.79 ns logic, 8.06 ns routing
replay-ooc: PASS, Fmax 92.23 MHz
```

## How we got there

The first placement reached 85.01 MHz. Its longest path started at
`bulk_class.rewind_pending` and ran through the R0 window check, the table
read arbiter and the table block RAM address (11.77 ns, 4.10 ns logic). The
SECDED encoder and decoder were then rewritten with constant masks, because
their loops made the unit testbench take six minutes in Icarus. The logic was
the same but the placement moved, and the same path came out at 80.86 MHz,
below the target. We cut the path with one more replay stage (RL). R0 now
only registers the start number, and the table is read from that register in
the next cycle. The pipeline model was changed and run again with the same
stage, and the results below come from that version.

| Run | Longest path | Fmax |
|---|---|---|
| first RTL | `rewind_pending` to table address | 85.01 MHz |
| constant-mask SECDED | `rewind_seq` to table address | 80.86 MHz |
| with RL | `rewind_seq` to mode register | 92.23 MHz |

The check of the target was seen to fail on the second run:

```
replay-ooc: FAIL, Fmax 80.86 MHz below 83.33
```

## Unit testbench

`make test-replay-unit` lints the RTL with Verilator `-Wall` (clean, two
waivers with their reasons in the source) and runs
`tb/unit/replay/tb_replay_engine.v` in Icarus in under two seconds. The
testbench checks every transmit header and data word against the frame
written under its number, the order of headers, and with a monitor on the
ring read port that a replay never reads a released word. It drives: new
frames on both classes with random backpressure, a NAK with acks in one tag,
stale NAKs, a NAK for the frame still being written, an ack during a replay,
one replay timeout and four in a row into resync, the INIT exchange and a
duplicated INIT, one and two flipped ring bits, a full region, admission,
refusal, NAK requests and their repeat, and `link_reset`. Result:
`tb_replay_engine: PASS`.

`make test-replay-unit-bug` copies the RTL, removes `!replaying` from the
release condition with sed and runs the same testbench. It passes only when
the testbench fails, and it did:

```
FAIL 45256: bulk replay reads a released ring word
FAIL 45288: bulk replay reads a released ring word
FAIL 45320: bulk replay reads a released ring word
```

## Not met or not checked

* The LUT count is over the estimate of the requirements, which allows
  9,600 LUTs for eight engines, or 1,200 each. One engine takes 2,079 LUT4
  and 357 CCU2C. This has not been worked on.
* Timing was run on one seed only, out of context, and with no other logic
  around the engine.
* The unit testbench does not measure coverage. The case where both classes
  end a frame in the same cycle, so the bulk table write is held, is reached
  only by chance under random backpressure and is not asserted to have
  happened.
* The two directed cases in `tests/cases/model_replay_*.stim` were written
  for the two-card testbench and have not been run on it. The reference
  model runs both and its checker passes them (975 and 236 checks). In the
  first case the model applied no flip (it sent no standalone ACK to flip),
  so its replay came from the timer alone, and whether an ack then lands
  during the replay depends on the testbench timing.


## Replay engine, out of context with registered ports

The bridge image missed `core_clk` on a path from the last register slice
of an express stream through the admission compare of `replay_class` into
the table-write arbitration of the engine. `make replay-ooc` did not show
it, because the engine's inputs came straight from pins, which nextpnr does
not time. We now time the engine inside `tb/unit/replay/ooc_wrapper.v`
(module `ooc_wrapper`), which puts a register on every input and
output port, so every path from the fabric, the MACs and the ingress queues
ends or starts at a register as it does in the bridge image.

All runs use Yosys 0.69 (`synth_ecp5`) and nextpnr-ecp5 0.11.1 with
`--85k --package CABGA381 --speed 7 --out-of-context --freq 62.5`, seeds 1
to 4, with the heap and the static placer.

## Cause

With registered inputs the old RTL still reached 84.27 to 89.37 MHz, but
its worst path on every one of the eight runs was the path seen in the
bridge image. It started at the fabric word register, ran through the
adder and the carry-chain compare of `need_words <= free_words`, the
`fab_ready` mux, `frame_end`, the express table-write request and the table
address mux, and ended at the table block RAM address or at the bulk
class's held write:

```
base static seed 2: fab_express_word -> engine.table_mem.0.0 ADA11, 11.87 ns
Info: 4.07 ns logic, 7.80 ns routing
Info: Max frequency for clock 'clk': 84.27 MHz (PASS at 62.50 MHz)
```

## Fix

Four changes, all in `replay_class.v`:

* The fit of a header is registered (`header_fits`, `header_need`). It is
  computed while the header is offered and used in the next cycle, because
  a source never withdraws a word it has offered. The compare is written as
  length <= 8 free + 4, which is the same test without the adder. A header
  is therefore taken in its second offered cycle at the earliest.
* Every table write goes through the held register (`write_held`,
  `held_index`, `held_data`), so the arbitration in `replay_engine` sees
  only registers. A table write now comes one cycle after the last word, and
  a bulk write that meets an express write one cycle later.
* The ring word is registered ahead of the SECDED encoder, so the fabric
  data pass one mux before a register. The ring is written one cycle after
  the word is taken.
* At R0 the end test (`boundary_end`) runs beside the window check instead
  of after its mux, and `r_seq` follows `boundary_seq` in every idle cycle,
  so its load enable no longer waits for the compare.

`replay_engine.v` and the SECDED files are unchanged. A variant that split
the overall parity of the decoder over its two stages was tried and
dropped. It made the decoder 37 LUTs larger and was slower than the
original on every seed (97.3 to 104.0 MHz, against 101.7 to 107.6 MHz).

## Results

| Placer, seed | Before (MHz) | After (MHz) |
|---|---|---|
| heap, 1 | 87.81 | 101.01 |
| heap, 2 | 87.57 | 102.72 |
| heap, 3 | 88.38 | 107.11 |
| heap, 4 | 88.57 | 105.81 |
| static, 1 | 87.15 | 96.63 |
| static, 2 | 84.27 | 97.14 |
| static, 3 | 88.98 | 100.48 |
| static, 4 | 89.37 | 104.57 |

After the change the worst path of every run starts at a ring block RAM
output, which arrives about 5 ns into the cycle, and ends in the first
stage of the SECDED decoder:

```
after static seed 1: engine.bulk_class.ring_mem.0.2 -> decoder.syndrome, 10.35 ns
Info: 6.09 ns logic, 4.26 ns routing
```

Counted on the flattened netlist of `replay_engine` alone, the deepest
path from an input port to a register or RAM input had 8 levels (LUTs, and
one per carry chain entered) and crossed two carry chains and both classes.
It now has 5 levels, and no path from a fabric input reaches the other
class or the table.

| Engine alone, `make replay-ooc` | Before | After |
|---|---|---|
| LUT4 (Yosys) | 2,115 | 1,990 |
| CCU2C (Yosys) | 357 | 357 |
| TRELLIS_COMB (nextpnr) | 3,221 | 3,096 |
| TRELLIS_FF | 1,398 | 1,568 |
| Fmax, ports from pins, static placer, seed 1 | 88.39 MHz | 92.76 MHz |

The 170 added flip-flops are the ring write stage (75 a class) and the
registered fit. The LUT count fell by 125, and we have not traced which of
the changes saved them.

## Where the logic goes

Synthesized with `synth_ecp5 -noflatten`, one engine splits as below. The
estimate allows 1,200 LUTs for an engine, and the two SECDED encoders and
decoders alone take 544.

| Module | LUT4 | CCU2C | FF | LUT RAM |
|---|---|---|---|---|
| `replay_engine` itself (tags, table, receive side, resync) | 443 | 72 | 320 | 3 |
| `replay_class`, express, without SECDED | 533 | 145 | 485 | 10 |
| `replay_class`, bulk, without SECDED | 585 | 145 | 485 | 10 |
| `secded72_enc`, each of two | 103 | 0 | 0 | 0 |
| `secded72_dec`, each of two | 169 | 0 | 140 | 0 |

Before mapping, each class holds thirteen 12-bit subtractors and four
12-bit adders (each window check takes two subtractors), and every CCU2C
takes two logic cells in nextpnr. The decoders are
not shared. Both classes can replay at once and each reads its own ring
region, so one decoder would need a mux on the late block RAM outputs,
which are the worst path now.

## Checks

`make test-replay-unit` passes on the changed RTL, and
`make test-replay-unit-bug` still catches its planted fault:

```
FAIL 45336: bulk replay reads a released ring word
```

The unit testbench gained four monitors and one directed case. A header
may be taken only when its whole frame fits the region as it stands in that
cycle. A table write may not be replaced before it was done. A ring read
may not meet the staged ring write of its word. The new case ends a frame on
both classes in the same cycle and replays both frames from their table
entries, and the testbench fails unless a bulk write waited for express.
Each new check was seen to fail on a planted fault:

| Planted fault | Check output |
|---|---|
| fit compare removed from `header_fits` | `FAIL 517656: bulk header taken without room for its frame` |
| held write never cleared | `FAIL 1016: bulk table write overwritten before it was done` |
| bulk write always granted | `FAIL 534520: bulk table write did not wait for express` |
| ring write stage sticky, at the read address | `FAIL 9416: bulk ring read and write of one word in one cycle` |

## Not met or not checked

* The bridge image was not placed again with the new engine, so the gain in
  `core_clk` there is not known.
* The pipeline model in the repository still describes the old timing. A
  changed model with the registered fit, every table write one cycle after
  L, an express write in at most one of two cycles and the staged ring
  write passed with 1,727,892 states in 577 s. The old model has 1,291,896
  states and took 354 s on the same loaded machine, so both are above the
  300 s default limit of `run.sh`. The two new assertions were seen to
  fail. "table write overwritten before it was done" fired while the
  express writes were still unconstrained, and "ring read meets the staged
  ring write" fired on a stage that was never cleared.
* Area was not reduced on purpose. The saving of 125 LUTs came with the
  timing changes.

## C1 decode registered for the transmit gate

The epoch and echo compares of C1 are now made one cycle earlier, on the tag
as it arrives, so that the transmit gate sees only registers. The change and
its checks are described in "Out-of-context timing of tx_path", section
"Merge and replay engine together, with registered ports". Afterwards
`make replay-ooc` printed `replay-ooc: PASS, Fmax 103.34 MHz` (static placer,
default seed). It was not run on the previous engine with the same tools, so
we give no before figure here.

## Ring read through the block RAM output register

The worst path of the engine out of context ran from a ring block RAM
output into the decoder's syndrome register on every seed. Without its
output register a DP16KD gives its data 5.05 ns after the clock, so only
about 7 ns were left for the 72-input parity trees and the routing.

```
before, static seed 2: engine.bulk_class.ring_mem.0.2.DOB14 -> decoder.parity_error, clk-to-q 5.05 ns
Info: 6.29 ns logic, 4.40 ns routing
Info: Max frequency for clock 'clk': 93.50 MHz (PASS at 62.50 MHz)
```

Yosys cannot map a register into the DP16KD output register, so
`rtl/replay/replay_ring.v` now places the four block RAMs of a region as
instances with `REGMODE_B` set to `OUTREG` under `SYNTHESIS`, and keeps a
model with the same two read stages for simulation and lint. The read takes
R3 (array) and R4 (output register), and the syndrome is registered at the
end of R4. The output register is loaded only in the cycle after a read, so
it still holds the word in R5, where the low half is corrected. The
decoder's two 64-bit copies of the word go away, and a replayed word
reaches the FIFO in the same cycle as before. In a small design the
DP16KD's clock-to-output in this mode is 0.84 ns.

`make test-replay-unit` now runs the testbench twice, once on the model and
once on the DP16KD instances with `tb/unit/replay/dp16kd_model.v`, a model
of the one configuration we use that stops on any other. `replay-ooc`
synthesizes with `-nowidelut` like the full flow and takes `REPLAY_SEED`.
Both columns below come from that flow: "before" is the RTL of `a373b16`,
"after" the RTL with the output register and the area work of the
replay engine area record.

| Static placer, seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 96.08 | 114.19 |
| 2 | 93.50 | 111.48 |
| 3 | 104.31 | 115.63 |
| 4 | 99.77 | 110.91 |
| TRELLIS_COMB | 3,025 | 2,686 |
| TRELLIS_FF | 1,925 | 1,591 |
| DP16KD, TRELLIS_RAMW | 9, 23 | 9, 23 |

No ring path is the worst path any more. The worst paths now run from
registers of the tag pipeline or the receive side through the fabric
valid gate or the ack window into a clock enable or reset of a class
register, with 2.3 to 2.8 ns of logic and 6.0 to 6.7 ns of routing.

```
after, static seed 4: engine.c1_echo_own -> bulk_class.ring_write_data LSR
Info: 2.27 ns logic, 6.74 ns routing
Info: Max frequency for clock 'clk': 110.91 MHz (PASS at 62.50 MHz)
```

The heap placer was not run, and the engine was not placed inside the
bridge image.

## Unit testbench checks of this change

The testbench gained a measure of the cycles from the first offer of a new
header to the header on the transmit stream, a region-full case whose
sixth frame meets 189 free words (fewer than 256, so the registered fit
decides), and single-bit flips in a high half and in a check bit beside the
one in a low half. Each check was seen to fail on a copy of the RTL with
one planted fault, built and run like `make test-replay-unit-bug` (the
last two rows with `-DSYNTHESIS` and the block RAM model):

| Planted fault | Check output |
|---|---|
| `roomy` tied to 0 (the old two-cycle admission) | `FAIL 44248: new header not passed on in one cycle`, after `header delay 2 cycles` |
| `roomy` at 128 free words instead of 256 | `FAIL 513768: bulk header taken without room for its frame` |
| decoder keeps the syndrome bits 1:0 for the high half | `FAIL 485000: data word differs from the frame written under its number` |
| `REGMODE_B` set to `NOREG` | `FAIL: DP16KD model: configuration not modelled` |
| `ADA1` tied to 0 (one byte enable off) | `FAIL 344: DP16KD model: port A use not modelled (...slice[0].ram)` |

`make test-replay-unit` and `make test-replay-unit-bug` pass on the final
RTL. The block RAM model is our reading of the DP16KD in one
configuration, so the synthesis view checks the wiring of the instances
against that reading and not against the device.

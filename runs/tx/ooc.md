# Out-of-context timing of tx_path

The first two sections are from `tx_path` alone, with its ports taken straight from pins, as
`make tx-ooc TX_SEED=n` then ran it: `synth_ecp5` on rtl/mac/crc32_step.v and rtl/mac/tx_path.v and
`nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 --placer static`.
The last section describes the target as it is now. The target fails below 83.33 MHz, which is
62.5 MHz with a third of margin. Figures are the routed Fmax from the nextpnr report, and the cell
counts are from Yosys `stat`.

## Result

| Seed | Fmax (MHz) | Critical path |
|---|---|---|
| 1 | 106.39 | `paused` to `credit` |
| 2 | 103.28 | `packet` to `credit` |
| 3 | 104.98 | `stall_count` to `credit` |
| 4 | 108.32 | `packet` to `credit` |

Every worst path ends at the byte credit, through the choice of the next word and its byte count.

| Cell | Count |
|---|---|
| LUT4 | 1,532 |
| CCU2C | 43 |
| TRELLIS_FF | 367 |
| TRELLIS_DPR16X4 (bulk buffer) | 9 |
| TRELLIS_COMB after packing | 1,706 |

No block RAM is used.

## How we got there

The first version met the margin only just. It reached 85.05 MHz on seed 1, and 83.51 to 84.80 MHz on seeds 1 to 4 after its first path was shortened. The next change then took seed 1 below the line (81.89 MHz). Three paths were in the way, and each was fixed in turn:

1. `bulk_frame_bytes` was subtracted from the frame length and compared with 64 in the same cycle that chose the next word. It became a down counter `bulk_left` (83.51 to 84.80 MHz). The other limits (60 bytes, 15 words, the credit) then became bit tests. This gained nothing (81.89 to 85.13 MHz), because the next path was as long.
2. The check word was taken from the CRC network fed by the output register. This put a four-way CRC-32 step and its byte-count mux in front of `out_word`. Now a check word is loaded only once the word before it has left the register, so it comes straight from the CRC register. This costs one cycle after a short last word, and `LEAD_BYTES` covers that cycle. After this change the range was 89.47 to 95.08 MHz, with 1,259 LUT4.
3. After the switch to the shared `crc32_step`, the worst path ran from the 22-bit PAUSE timer through `paused` to `tx_bulk_ready`. `paused` is now a flop of its own.

| Version | LUT4 | FF | Fmax, seeds 1 to 4 (MHz) |
|---|---|---|---|
| first version, own CRC file | 1,650 | 371 | 85.05 (seed 1 only) |
| down counter `bulk_left` | 1,695 | 370 | 83.51 to 84.80 |
| bit tests for the limits | 1,724 | 370 | 81.89 to 85.13 |
| CRC off the output path, own CRC file | 1,259 | 366 | 89.47 to 95.08 |
| shared `crc32_step` and `crc8_tag` | 1,531 | 366 | 94.29 to 100.80 |
| registered `paused` | 1,540 | 367 | 98.63 to 101.68 |
| names tidied, same logic (final) | 1,532 | 367 | 103.28 to 108.32 |

The last two rows have the same logic, so the difference between them comes from placement alone.

The shared CRC file costs about 270 LUT4 more than our bit-serial copy. We kept it because the receive MAC uses the same file. We did not find out why it maps larger.

Not run: timing of the full image, hold analysis (nextpnr reports none out of context), and any seed other than 1 to 4.

## Merge and replay engine together, with registered ports

The bridge image missed `core_clk` (53.7 to 54.8 MHz) on paths that started in the C1 stage of
the replay engine, crossed the transmit gate of the engine and the start decision of `tx_path`,
and ended at the byte credit. The old target did not show them, because the inputs of `tx_path`
came straight from pins, which nextpnr does not time. `make tx-ooc` now places `tx_path`
together with `replay_engine`, wired as in `llr_port`, inside `tb/unit/tx/ooc_wrapper.v`
(module `tx_ooc_wrapper`), which puts a register on every port of the pair. It runs seeds 1 to 4
side by side with `--placer heap` and fails if any seed is below 83.33 MHz. `make replay-ooc`
still places the engine alone in its own wrapper.

All runs use Yosys 0.69 (`synth_ecp5`) and nextpnr-ecp5 0.11.1 with `--85k --package CABGA381
--speed 7 --out-of-context --freq 62.5 --placer heap`.

### Cause

With registered ports the pair reached only 71.66 to 77.74 MHz, and the worst path of every seed
was the one seen in the bridge image (17 to 21 logic cells, about 60% routing). Some lines of the
nextpnr report for seed 3, with the cell names shortened:

```
  0.46 clk-to-q engine.a1_seq
  3.62 logic    engine.c1_init_rewind
  7.38 logic    merge.buffer_pop
  8.82 logic    merge.data_stall
 11.18 logic    merge.credit_next (CCU2C)
 13.56 setup    merge.credit
Info: 4.87 ns logic, 8.69 ns routing
```

Two cones were chained. In the engine, the gate dropped a class FIFO header when
`c1_init_rewind` was set, and `c1_init_rewind` compared the epoch and echo fields of `c1_tag`
with `peer_epoch_value` and `epoch` in the same cycle. In `tx_path`, the credit subtracted the
byte count of the loaded word, so it waited for the whole start decision and the word mux.

### Fix

* `replay_engine.v`: the C1 decode that the gate needs is registered with the tag. `c1_init`,
  `c1_epoch_same` and `c1_echo_own` are set from `rx_tag` one cycle before C1, and the epochs are
  compared with the values they take at that same edge (`peer_epoch_value_next`,
  `peer_epoch_known_next`, `epoch_next`). An INIT that arrives just as the port enters resync, or
  right behind another INIT, is therefore decoded as before. The gate condition `drop_due` is now
  a few registers ORed together, and `head_drop` is that condition ANDed with the FIFO head.
* `tx_path.v`: every credit the next cycle can need (`credit_rest`, `credit_spent`,
  `credit_filled`, `credit_word`) is formed from the credit alone, and the decision only selects
  one of them. `load` is written out per state instead of coming from the word mux. In S_IDLE the
  slot already waits for `due`, so a word is always loaded there, and the preamble against idle
  fill choice is one OR (`idle_start`) rather than the OR of the seven start signals.

No register was added on the path of a frame's first word. The first word leaves the class FIFO,
passes the gate and is loaded into the output register of `tx_path` in the same cycles as before,
so the latency is unchanged (0 cycles). Both files keep their behaviour cycle for cycle, which
was checked as follows:

* `tx_path` was proven sequentially equivalent to the previous file with Yosys (`equiv_make`,
  `equiv_simple -seq 2`, `equiv_induct -seq 2`, `equiv_status -assert`, bulk buffer mapped to
  flip-flops): 1,645 of 1,645 `$equiv` cells proven. The internal `load_word` was left out of
  the match, because it now differs in cycles where nothing is loaded.
* `replay_engine` with its classes is too large for that proof, because of its table and ring
  memories. A testbench under `build/` drove the previous and the new engine with the same random
  inputs and compared every output in every cycle: 300,000 cycles each at two rates of control
  tags, and 100,000 cycles with a control tag in one cycle of five and `link_reset` in one of
  fifty. No output differed, with 9,764 INIT tags, 7,857 INIT rewinds and 2,160 gate drop cycles
  in the last run. This testbench is not part of the repository.

### Results

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 71.66 | 96.39 |
| 2 | 77.74 | 94.32 |
| 3 | 73.76 | 96.04 |
| 4 | 72.56 | 96.07 |

After the change the worst path of every seed is the SECDED decoder behind a ring block RAM
output, which is not on the transmit path:

```
after, seed 2: engine.express_class.ring_mem -> decoder.parity_error, 10.60 ns
Info: 5.88 ns logic, 4.72 ns routing
```

The report names only the worst path, so the margin left on the gate and the credit is known
only to be above that of the decoder.

| Pair in the wrapper | Before | After |
|---|---|---|
| LUT4 (Yosys) | 3,384 | 3,735 |
| CCU2C (Yosys) | 390 | 393 |
| TRELLIS_FF | 2,274 | 2,269 |
| TRELLIS_COMB (nextpnr) | 4,634 | 4,995 |

Synthesized alone, `tx_path` grew from 1,597 to 1,706 LUT4 and `replay_engine` from 1,984 to
2,027, so about half of the 351 added LUT4 come from how the flattened pair maps. We did not
work on the area.

### Checks

| Command | Result |
|---|---|
| `make test-tx-unit BUILD=build/h7` | 11 tests, 0 failures, 25 pytest cases passed |
| `make test-replay-unit BUILD=build/h7` | `tb_replay_engine: PASS` |
| `make test-replay-unit-bug BUILD=build/h7` | planted fault caught (`FAIL 45336: bulk replay reads a released ring word`) |
| `make lint-bridge BUILD=build/h7` | clean |
| `make tx-mutants BUILD=build/h7` | 19 of 19 planted bugs caught |
| `make replay-ooc BUILD=build/h7` | `replay-ooc: PASS, Fmax 103.34 MHz` (static placer, default seed) |
| `make tx-ooc BUILD=build/h7` | 94.32 to 96.39 MHz, every seed met |
| `make test-tb TB_JOBS=4`, before and after | 31 passed, 2 failed (`model_both_reset_init_lost`, `model_reset_both_in_turn`), 33 traces byte for byte the same |

`test-tb` was run twice on one copy of the tree, first as it was and then with only the files of
this change replaced. The two failing cases fail on the bench's reset fault and print the same
findings in both runs. The two new mutants of `tx-mutants` change the idle-fill credit
(`idle_fill_short`) and the credit after a three-byte last word (`short_word_full_credit`), and
both are caught by the latency check of test `sizes`.

The new `tx-ooc` target was run once on a copy of the tree with the previous `tx_path.v` and
`replay_engine.v`, and it failed as it should:

```
seed 2
clk: 77.74 MHz against 83.33 MHz required, MISSED
```

The two equivalence checks were each seen to fail on a planted fault. With the idle-fill credit
of `tx_path` set to 17 instead of 16, `equiv_status` printed
`Unproven $equiv ... \credit_gold [0] \credit_gate [0]`. With the epoch compare of the engine
made against `peer_epoch_value` instead of its next value, the random testbench printed
`MISMATCH cycle 75995`, and with the echo compare made against `epoch` instead of `epoch_next`
it printed `MISMATCH cycle 1019` in the dense run. The second fault passed the two sparse runs,
so those runs alone do not cover an INIT that meets the entry into resync.

The pytest step of `test-tx-unit` used to read the logs under `build/tx` whatever `BUILD` was
given, and `mutants.py` always worked there. `mk/tx.mk` now passes `TX_BUILD` to both.

### Not run

* The bridge image was not placed again, so the gain in `core_clk` there is not known.
* Hold analysis (nextpnr reports none out of context) and seeds other than 1 to 4.
* The change moves logic in front of the C1 registers. `rx_tag` now passes an 8-bit compare
  against a mux of `peer_epoch_value` before `c1_epoch_same`, and the resync entry terms pass the
  epoch incrementer and a compare before `c1_echo_own`. In the wrapper `rx_tag` comes from a
  register. In the bridge image it comes from the receive MAC, and that path was not timed here.

## After the area change

The merge was timed with the replay engine in `tx_ooc_wrapper` as `make tx-ooc` does, with the same Yosys and nextpnr commands, except that the four seeds ran two at a time to keep the machine's load down. Each seed was judged by `tb/unit/tx/ooc_margin.py`. "Before" is the RTL of commit `21d93f8`, whose replay engine has changed since the runs above.

| Seed | Before (MHz) | First version (MHz) | Second version (MHz) | Final (MHz) |
|---|---|---|---|---|
| 1 | 98.28 | 96.62 | 100.82 | 99.54 |
| 2 | 95.36 | 88.39 | 98.01 | 86.48 |
| 3 | 97.78 | 99.69 | 96.63 | 90.15 |
| 4 | 96.55 | 99.48 | 93.36 | 96.78 |

The first version had the byte tail, the shared tag fields and the PAUSE flags, and chose the mCRC by the close decision. The second chose it by `legal_cut`. The final version also keeps one active CRC register and a saved copy instead of an express and a bulk register.

| Pair in the wrapper | Before | After, final |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 5,049 | 4,568 |
| TRELLIS_FF | 2,269 | 2,263 |

Before the change, and in the final version, the worst path of every seed runs from a ring block RAM of the replay engine into its SECDED decoder (`ring_mem` to `decoder.parity_error` or `decoder.syndrome`, 10.0 to 11.6 ns, 4 to 6 logic cells). In the final version seed 2 has the most routing on it:

```
after, seed 2: engine.bulk_class.ring_mem.0.2 -> engine.bulk_class.decoder.parity_error, 11.56 ns
6.29 ns logic, 5.27 ns routing
```

That path did not change, and on the second version the same seeds reached 98.01 and 96.63 MHz, so the loss on seeds 2 and 3 comes from placement. The report gives only the worst path, so the merge is known to be faster than 86.48 MHz on every seed but not by how much.

The first version built the check word with the mCRC choice taken from the close decision (`close_mcrc`). On seeds 1 and 2 it put the merge on the worst path, from the replay engine's FIFO read through the start and close decision into `out_word` and the `bulk_left` enable:

```
first version, seed 2: engine.bulk_class.fifo_rd -> merge.bulk_left.CE, 11.31 ns
2.56 ns logic, 8.75 ns routing, 10 logic cells
```

The second version takes that choice from `legal_cut`, a register term. Its seed 2 still ended in the merge (`fifo_rd` to `ack_forced`, 10.20 ns, 7.50 ns of it routing) but at 98.01 MHz, and in the final version every seed ends in the decoder. Every seed of every version met the 83.33 MHz target.


## After the area cuts (`53548f8`)

`make tx-ooc` at `53548f8`, after the CRC step taps the register XOR the
data, the counters lost their low bits and the replay engine shares one
decoder and one window check, met the 83.33 MHz target on all four seeds:
102.10, 101.78, 106.21 and 104.32 MHz, against 86.5 to 99.5 MHz before.
The pair now takes 4,121 logic cells and 1,940 flip-flops. Every seed's
worst path starts in the bulk class's replay or rewind sequence number and
runs through the shared window check, 6.1 to 6.4 ns of about 9.8 ns being
routing. The merge is no longer on the worst path of any seed.

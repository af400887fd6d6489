# Out-of-context timing of the receive units

Each unit is placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5`. The target is a third above 62.5 MHz, 83.3 MHz. Paths from and to the ports of the netlist are not timed out of context, so `mac_rx` is timed inside `mac_rx_ooc_wrapper`, which puts a register on every port, and the queues inside their harness. `mac_rx` is synthesized with `synth_ecp5 -nowidelut` as in the project flow and placed with the heap placer on seeds 1 to 4. The queue harness uses the default mapping and the static placer. `make rx-ooc` repeats the runs and prints the table through `tools/ooc_summary.py`, which fails when any seed misses the target.

## Final figures

| Unit | LUT4 | FF | DP16KD | Fmax (MHz) | Target (MHz) | Worst path |
|---|---|---|---|---|---|---|
| `mac_rx` in its wrapper, worst of 4 seeds | 1,019 | 723 | 0 | 119.5 | 83.3 | `event_residue` through the mCRC compare and the SMD-C decision to the `words_left` enable, 8.36 ns, 8 logic levels |
| `ingress_queues` in its harness | 756 | 442 | 6 | 121.5 | 83.3 | DP16KD output (5.05 ns clock to out) through the 3-way read multiplexer to a harness register, 8.23 ns |

LUT4 and FF are the placed TRELLIS_COMB and TRELLIS_FF counts. The `mac_rx` figures include the wrapper registers (about 230 FFs). The queue figures include the harness `ooc_ingress_queues`, which registers the queue outputs (99 of the 442 FFs and almost no LUTs). Yosys reports 474 LUT4 and 111 PFUMX for it.

## How we got there

The first `mac_rx` missed the target. Its CRC-32 was written bit-serially with four byte counts, and the path from the packet mode through the CRC to the CRC register ran ten LUTs deep.

```
Info: Max frequency for clock 'clk': 66.09 MHz (PASS at 62.50 MHz)
Info:      setup  0.00  12.08 Source crc_express_TRELLIS_FF_Q_11.M
```

We rewrote the CRC step as one XOR over a tap mask per output bit, computed at elaboration, which reached 122.6 MHz but used 2,196 LUT4 for four byte counts. The residue check then replaced the byte counts: an end word is fed as four bytes with its missing lanes zeroed, and the residue constants are moved on by the same number of zero bytes. One express and one bulk CRC register became one active register and a saved bulk copy, which removed a multiplexer in front of the CRC. Splitting the tag CRC over the two tag words took another 100 LUT4 off.

The first `ingress_queues` had a four-word pending buffer, a two-word output buffer and a write-through bypass. It met timing but took 1,370 LUT4. The second version writes words straight into the block RAM and reads from the RAM's output register, which halved the logic and keeps the required timing (header one cycle after its admit, any other word two cycles after it arrives).

| Run | Unit | LUT4 | FF | Fmax (MHz) | Result |
|---|---|---|---|---|---|
| 1 | `mac_rx`, bit-serial CRC | 1,229 (Yosys) | 513 | 66.1 | missed |
| 2 | `mac_rx`, flat CRC with four byte counts | 2,196 | 481 | 122.6 | met, too large |
| 3 | `mac_rx`, one 4-byte CRC and lane masks | 1,666 | 482 | 114.2 | met |
| 4 | `mac_rx`, tag CRC split over two words | 1,559 | 490 | 119.5 | met |
| 5 | `mac_rx` in its wrapper, before retiming, worst of 4 seeds | 1,235 | 719 | 108.8 | met |
| 6 | `mac_rx` in its wrapper, retimed, worst of 4 seeds | 1,019 | 723 | 119.5 | met |
| 1 | `ingress_queues`, pending and output buffers | 1,370 | 463 | 105.4 | met, too large |
| 2 | `ingress_queues`, bare module | n/a | n/a | n/a | static placer did not finish |
| 3 | `ingress_queues` in its harness | 756 | 442 | 121.5 | met |

## Static placer and the bare queue

With the bare second `ingress_queues` the static placer did not converge. The block RAM outputs drive only module ports there. After about 30 minutes and 55,000 iterations it still reported one of the six RAMs overlapping, and the run was stopped.

```
Info: overlap: COMB=0.0%, FF=0.0%, RAM=16.7%, MUL=0.0%
Info: iter=55206 steplen=1.884735 a=27605.990234 penalty=[54840.20, 54840.20, 54840.20, 54840.20]
```

Three more seeds were stopped after about ten minutes without a result. The heap placer placed the same netlist and reached 143.9 MHz. With the outputs registered in the harness, as a reader in the full design would use them, the static placer finished in about a minute. `make rx-ooc` therefore times the queue in the harness and stops nextpnr after 30 minutes, so a placer that never settles fails the target. The full design has not been placed with this queue yet, and the static placer there must be watched for the same behaviour.

## Paths from the input register of `mac_rx`

In the full bridge image `core_clk` reached only 53.7 to 54.8 MHz over four seeds. One of the worst paths (seed 4) ran 18.4 ns and 16 LUT levels from the register slice in front of `mac_rx` (`u_fifo_slice.main_data`) to `rx_bulk_data`, about two thirds of it routing. The bare module had passed here at 119.5 MHz only because its port paths were not timed. The cause was the first stage. It decided in one cycle, from the FIFO word, whether the word went out, and that one decision drove the enables of every stream register. The decision covered the tag CRC-8, the type, class and length of the tag, the 9-bit compares of `word_active` against `last_word_active`, and the residue compare of the second stage, and the stream data multiplexer hung off its end.

We retimed the first stage without adding a cycle, so header and data words still leave one cycle after they are read and the verdict two cycles after the end word.

- The type, class and length of the tag are in its first word, so they are decoded when that word is read and kept as flags (`tag_data_ok`, `tag_control_ok`, `tag_type_bad`). Only the tag CRC-8 is left to the second tag word, and its first-word part is kept with the start value already taken out.
- `phase` replaces the `word_active` compares against 0 and 1. A down counter `words_left` with the flags `at_last` and `past_last`, saved and restored with a preempted bulk frame, replaces the compares against `last_word_active`.
- The stream data, `first`, `last`, `bytes` and `bad` load from registered selects, because a cycle with a second stage event never has a word to send. Only the valid bits wait for the tag CRC and the residue compare.
- The CRC register follows every start and data word without the lane mask. An end word's residue is that step plus the step of its masked-off bytes from a zero register, which is the same value because the CRC is linear.

Logic levels were counted on the synthesized netlist (LUT4 and CCU2C cells between flip-flops, with the wrapper in place).

| Seed | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|
| 1, heap | 110.9 | 124.8 |
| 2, heap | 109.8 | 119.5 |
| 3, heap | 108.8 | 123.9 |
| 4, heap | 112.9 | 121.7 |
| 1, static | 113.3 | 120.0 |
| 2, static | 109.9 | 121.5 |
| 3, static | 105.1 | 116.0 |
| 4, static | 115.9 | 119.3 |

| Measure | Before | After |
|---|---|---|
| Deepest path from the input register (levels) | 9 | 8 |
| Deepest path from any register (levels) | 11 | 8 |
| Input register to `rx_bulk_data` (levels) | 9 | 2 |
| Any register to `rx_bulk_data` (levels) | 10 | 2 |
| LUT4, placed | 1,235 | 1,019 |

Before, seed 3 ran from `event_residue` to `rx_bulk_data`. After, seed 2 runs from `event_residue` through the mCRC compare, `bulk_close_now` and the SMD-C branch to the `words_left` enable.

```
Info:   clk-to-q  0.46  0.46 Source mac.event_residue_TRELLIS_FF_Q_18.Q
Info:      setup  0.00  8.36 Source mac.words_left_TRELLIS_FF_Q_7.CE
Info: 2.12 ns logic, 6.24 ns routing
```

The deepest paths from the input register now end at `rx_express_valid`, `rx_bulk_valid` and the state enables, through the tag CRC-8 check. Synthesis shares the XOR terms of that check with the CRC-32, which leaves it four levels deep. Keeping the check on its own (`keep` on the per-bit difference) changed nothing and was dropped.

Behaviour is unchanged on every valid output. The 34 unit cases give logs identical to the previous RTL cycle for cycle. The previous and the new RTL were also run on 300 streams made from those cases with flipped bits, changed kinds and counts, dropped and repeated words and zero gaps, and all 300 logs were identical (23,948 bulk and 20,821 express words, 1,833 end pulses of all three statuses). That comparison is not part of CI. Outside a valid cycle the stream data now follows the FIFO word.

The planted fault `tag_pulse_missing` of the unit test script now edits `rx_tag_valid     <= header_ok;` and is still caught (`FAIL express_whole: tag: 0 rx_tag_valid pulses, expected 7`). The fault table of the project has no row for `mac_rx`. The target check was seen to fail once. With one seed report changed to 80 MHz and another removed, `tools/ooc_summary.py` printed `FAIL: mac_rx_seed2: clk at 80.0 MHz, under 83.3` and `FAIL: mac_rx_seed3: report unreadable` and returned 1.

## Not covered

- The full bridge image was not placed again with the new `mac_rx`, so its effect on `core_clk` there is not known. The wrapper times the ports of `mac_rx` but not the routing across the die that made up two thirds of the failing path.
- The queue outputs reach the harness registers 8.2 ns into the cycle, so a reader that does not register them first has about 3.8 ns of logic left at 83.3 MHz.
- The project flow synthesizes with `-nowidelut`. The `mac_rx` runs do the same, but the queue runs use the default mapping.
- Area against the estimate. Units 2 and 3 of one port are estimated at 3,300 LUTs for both directions. The receive side alone uses about 1,550 of them here, not counting the wrapper and harness registers.

## After the area change

The single CRC-32 step with the lane mask in front of it (see the receive area record) was timed with `make build/h2/rx/ooc/mac_rx_seed{1,2,3,4}_report.json BUILD=build/h2 -j2`, the four seed runs of `rx-ooc`, on the previous RTL (commit `21d93f8`) and on the new one.

| Seed | Fmax before (MHz) | Fmax after (MHz) |
|---|---|---|
| 1 | 124.83 | 124.21 |
| 2 | 119.55 | 121.29 |
| 3 | 123.90 | 126.42 |
| 4 | 121.68 | 120.69 |

| Measure | Before | After |
|---|---|---|
| TRELLIS_COMB, placed, wrapper included | 1,019 | 936 |
| TRELLIS_FF, placed, wrapper included | 723 | 710 |
| worst path, seed | `event_residue` to the `words_left` enable, seed 2 | wrapper input register `rx_fifo_word` to the `length_bulk` enable, seed 4 |
| its delay | 8.37 ns, 2.12 ns logic, 6.24 ns routing | 8.29 ns, 2.12 ns logic, 6.16 ns routing |

Every worst path after the change starts at the FIFO word and ends at a state enable through the tag CRC-8 check, eight LUTs deep, as before. Synthesis builds the first four of those LUTs from XOR terms that it shares with the CRC-32 step. The worst seed is 37.4 MHz over the target.


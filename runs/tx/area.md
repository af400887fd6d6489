# Area of the transmit path

`tx_path` was synthesized alone with `make tx-area` (Yosys 0.69, `synth_ecp5 -nowidelut`, once with `-noflatten` and once flattened), and the flattened netlist was shared out over its registers by `tb/unit/rx/area_by_register.py`, as for the receive MAC. A CCU2C counts as two LUTs. "Before" is the RTL of commit `21d93f8`, "after" is this change.

## Where the cells go

| Function | LUT before | LUT after | FF before | FF after |
|---|---|---|---|---|
| CRC-32 registers and tail | 717 | 435 | 64 | 82 |
| output word, its multiplexer and the tag CRC-8 | 453 | 381 | 41 | 40 |
| byte credit | 70 | 74 | 5 | 5 |
| sequencer state | 63 | 66 | 21 | 21 |
| tag fields and acks | 65 | 79 | 125 | 102 |
| fragment bookkeeping | 74 | 71 | 26 | 26 |
| bulk buffer (9 TRELLIS_DPR16X4) | 32 | 30 | 17 | 17 |
| PAUSE timers | 87 | 88 | 39 | 39 |
| counter pulses and handshakes | 33 | 36 | 22 | 22 |
| input ready | 5 | 8 | 0 | 0 |
| total | 1,600 | 1,267 | 360 | 354 |

In LUT4 and CCU2C that is 1,528 and 36 before, 1,195 and 36 after. With the hierarchy kept, the old `crc32_step` with its byte count as a port was 698 LUT4, the new word step is 282, the byte step 68 and the tag CRC-8 79.

## What changed

The CRC-32 step used to build all four byte counts (after 1, 2, 3 and 4 bytes) and pick one by the count of the word leaving the output register. Only the last data word of a frame can be short, so now one word step serves every full word and a byte step folds a short word. The first byte is folded as the word leaves, and each further byte in the next cycle from a small tail register (`tail_bytes`, `tail_left`). The check word already waits until the word before it is inside the CRC (`crc_busy`), and the tail extends that wait.

| Last data word | Check word follows it on `ser_word`, before | After |
|---|---|---|
| 1 byte | 2 cycles | 2 cycles |
| 2 bytes | 2 cycles | 3 cycles |
| 3 bytes | 2 cycles | 4 cycles |
| 4 bytes | 2 cycles | 2 cycles |

These are the figures of all eleven unit tests (45, 107, 30 and 684 frames). A 4-byte word followed by a stall shows 6 cycles in 6 frames, unchanged. The extra cycles fall at the end of a frame, never on the way from a header to the first serializer word, and the data words run up to `LEAD_BYTES` ahead of the wire, which covers them. No unit test and no two-card case showed a serializer underrun.

The two CRC registers became one active register and a saved copy. An express frame can only start between bulk fragments, after an mCRC, so the mCRC close saves the bulk CRC and the continuation takes it back. The check word then always comes from the active register, and its three forms are one XOR: the FCS inverts every bit, the mCRC only the upper half, and the stomp code none. Inside the data the choice between mCRC and stomp code is made by `legal_cut` and not by the close decision, which keeps the start decision off the output word.

Smaller items:

- An express and a bulk frame never start in the same cycle, and the tag follows its start at once, so both classes share `frame_length` and `frame_seq` (23 FF fewer).
- PAUSE only ever sends the full quanta or zero, so the two 16-bit quanta registers became one flag each (30 FF fewer).

| Measure | Before | After |
|---|---|---|
| LUT4 (Yosys, flattened) | 1,528 | 1,195 |
| TRELLIS_FF | 360 | 354 |
| header on `tx_express` or `tx_bulk` in cycle *n* to the preamble word on `ser_word` | *n* + 1 (268 frames) | *n* + 1 (268 frames) |

The frame words on the wire (every serializer word other than idle) are the same as before in all eleven unit tests, 58,919 words. Only the idle words between a short last word and its check word differ.

## Two-card run

`make test-tb TB_JOBS=4` ran on a copy of the tree at commit `21d93f8` with this change to both MACs. It printed `test-tb: 33 passed, 0 failed, 0 known misses`, with no assertion in any case, so neither `waiting_for_last` nor a serializer underrun fired. The latency is unchanged:

| Case | Frames | Worst before (ns) | Worst after (ns) |
|---|---|---|---|
| `tb_line_rate_short` | 1,680 | 542.0 | 542.0 |
| `tb_s1_idle_acks` | 2,800 | 542.0 | 542.0 |
| `tb_drift_ppm` | 800 | 572.6 | 572.6 |

The "before" column is the bridge run record at commit `a373b16`, whose RTL is that of `21d93f8`.

## Whole bridge image

`make pack-bridge` on the same copy of the tree (synthesis of the bridge image and a pack for the device) gives 61,688 of 83,640 TRELLIS_COMB (73.8%) and 30,454 TRELLIS_FF. The README gives 64,967 (77.7%) and 30,606 for the RTL of `a373b16` from `make synth-bridge`. Both MACs of the eight ports together are therefore 3,279 cells smaller, about 410 a port, in line with the unit figures above (333 LUTs for the transmit path and 65 for the receive MAC).

## Not done

- The Stomp margin section of the specification still says that the transmit MAC needs the last data word about 48 ns before the FCS leaves its pin. After a 3-byte last word it now needs it up to 32 ns sooner, so the shortest distance rises from 192 ns to 224 ns. The bridge's shortest distance is its cut-through latency, far above either figure, and no case drives a transmitter whose last word arrives just in time.

- The output word multiplexer (about 380 LUTs) chooses among the preamble, SMD, two tag words, data, check word and PAUSE body. Registering part of it would need a cycle that the start of a frame cannot spare, so it stays.
- The PAUSE timers (88 LUTs) could count quanta behind a 32-cycle prescaler, but they would not get much smaller, because the received PAUSE must still stop the transmitter for exactly `pause_quanta * 32` cycles.
- A word step that took two bytes a cycle would keep pace with the wire and cost less than half as much, but the check word would then come only as the wire needs it, with no lead left. We did not try it.

# Area of the receive MAC

`mac_rx` was synthesized alone with `make rx-area`, which runs Yosys 0.69 `synth_ecp5 -nowidelut` twice: once with `-noflatten` for the module statistics, and once flattened as the project flow does. `tb/unit/rx/area_by_register.py` then shares every LUT of the flattened netlist out over the functions whose registers or output ports it feeds, split evenly where it feeds several. A CCU2C counts as two LUTs, as in TRELLIS_COMB. "Before" is the RTL of commit `21d93f8`, "after" is this change.

## Where the cells go

| Function | LUT before | LUT after | FF before | FF after |
|---|---|---|---|---|
| CRC-32 register, saved bulk copy and residue | 394 | 347 | 99 | 99 |
| tag CRC-8 and tag decode | 60 | 58 | 107 | 107 |
| bulk fragment save and restore | 56 | 54 | 48 | 39 |
| word position | 130 | 101 | 25 | 21 |
| control and PAUSE decode | 78 | 81 | 42 | 42 |
| packet state and events | 81 | 89 | 12 | 12 |
| held last words | 12 | 13 | 70 | 70 |
| stream outputs | 127 | 130 | 74 | 74 |
| verdict and counter pulses | 41 | 42 | 20 | 20 |
| total | 979 | 914 | 497 | 484 |

The total is 935 LUT4 and 22 CCU2C before, 874 LUT4 and 20 CCU2C after. About a quarter of the LUTs feed more than one function, so the rows are a guide and not exact. The counters themselves live in `port_counters`, and the MAC only sends one-cycle increments, so there is nothing to narrow on this side.

With the hierarchy kept, the CRC-32 word step is 282 LUT4. The three `crc8_tag` instances show 79 LUT4 each there, because their constant inputs are not propagated across the hierarchy. Flattened, the two parts of the tag CRC-8 take about 72 LUT4 together.

## What changed

The CRC-32 was the one large item. We used to run the word step over the unmasked FIFO word and add, for an end word, a second step over the masked-off bytes alone from a zero register, so that the lane mask stayed off the CRC loop. That second step cost 133 LUT4. Now the lanes of an end word beyond its count are zeroed in front of the single word step, whose output loads both the CRC register (data words) and the residue register (end words). The mask sits on the data side, so the loop from the CRC register back to itself is as deep as before. A data word is never masked, because the count of a data word is not checked.

`crc32_step` now takes its byte count as the parameter `BYTES` instead of a port, so each instance builds only the network that it uses.

`word_active` counted every word of every mPacket in 9 bits and was saved and restored with a preempted bulk frame, although data frames have used `words_left` since the first stage was retimed. It now counts only the words of a control frame, which end at word 17 of a PAUSE, in 5 bits, and the saved copy is gone.

| Measure | Before | After |
|---|---|---|
| LUT4 (Yosys, flattened) | 935 | 874 |
| CCU2C | 22 | 20 |
| TRELLIS_FF | 497 | 484 |
| TRELLIS_COMB in the wrapper, placed | 1,019 | 936 |
| header word out, for the FIFO word read in cycle *n* holding tag bytes 4 to 7 | *n* + 1 | *n* + 1 |
| last word and `rx_end_valid`, for the end word read in cycle *n* | *n* + 2 | *n* + 2 |

No cycle was added anywhere. The unit testbench checks both timings on every data frame, and the logs of all 18 cases are the same before and after, byte for byte (the previous RTL was run with the new cases). The two-card run of the transmit area record covers both MACs.

## Not done

- Dropping the lane mask altogether would save about 49 LUT4 more. The receive packer already zeroes the lanes of an end word beyond its count, but the receive FIFO word in *Interfaces of the mbeya-llr fabric card* does not promise it, so we kept the mask.
- The two held last words (70 FF) could share one register only if a bulk frame could never keep its held word across an express frame. A sender that splits a bulk frame between its last payload word and its FCS breaks the 64-byte rule, but the MAC still has to survive it, so they stay apart.
- The stream outputs were not merged into one register. Only one stream is valid in any cycle, but the merged version needs a wider multiplexer in front of the register and saves flip-flops, not LUTs.

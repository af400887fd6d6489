# Address table, out of context

`make table-ooc BUILD=build/h7` synthesized `address_table` inside
`tb/unit/table/table_ooc_wrapper.v`, which registers every port, with
`synth_ecp5` (Yosys 0.69), and placed and routed it with nextpnr-ecp5 0.11.1,
`--85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 --placer static`,
on seeds 1 to 4. The target fails unless every seed shows 12 DP16KD in its
log and `tools/ooc_summary.py` finds at least 83.33 MHz (a third above
`core_clk`) in every report. The RTL is `rtl/switch/address_table.v` as
delivered with this record (sha256 prefix `5fa1992e3bd2c522`, not yet
committed, on top of `854e55c`).

## Results

| Seed | Fmax (MHz) | Logic (ns) | Routing (ns) | Worst path |
|---|---|---|---|---|
| 1 | 89.66 | 2.91 | 8.24 | `lookup_pending` to block RAM port A address |
| 2 | 86.10 | 2.77 | 8.85 | `lookup_valid` input register to block RAM port A address |
| 3 | 91.51 | 2.74 | 8.19 | `learn_next` through the learn choice to `op_tag` |
| 4 | 93.86 | 2.67 | 7.99 | `lookup_valid` input register to block RAM port B address |

```
| table_seed2 | 3036 | 2642 | 12 | clk | 83.3 | 86.1 | met |
Info: Max frequency for clock 'clk': 86.10 MHz (PASS at 62.50 MHz)
Info: 2.77 ns logic, 8.85 ns routing
```

| Resource | Table in wrapper | Table alone |
|---|---|---|
| LUT4 (Yosys) | 2,934 | 3,070 |
| CCU2C (Yosys) | 37 | 37 |
| PFUMX, L6MUX21 (Yosys) | 578, 153 | 715, 149 |
| TRELLIS_FF | 2,642 | 1,620 |
| TRELLIS_COMB (nextpnr) | 3,036 | not placed |
| DP16KD | 12 | 12 |
| LUT RAM | 0 | 0 |

The wrapper adds about 1,020 flip-flops of port registers. The table alone
was synthesized with `synth_ecp5 -top address_table` for the right column.
The requirements estimate 3,200 LUTs and 16 block RAMs for this unit.

## How we got there

The first version decided the new set and wrote it in the same cycle. Its
worst path on seed 1 ran from the way data read by the engine through the
decision, the end of the operation, the learn choice and the drop counter
(`held` to `drops_owed`), and placed at 62.85 MHz. We registered the decision
in its own engine step (an operation now takes four cycles instead of three)
and registered the drop events before they are counted. That gave 84.01 MHz
with the issue path as the worst path: the slot owner decode, a priority pick
that Yosys built with carry chains, an index encoder and an 8-to-1 mux into
the block RAM address.

We then kept the issue slots as rotating one-hot registers, wrote the
priority picks as plain loops, and drove the block RAM address by an
AND-OR of the one-hot grant, so no index is encoded in the issue cycle. The
tag of a lookup is now read from its arrival register in the compare cycle
instead of being carried. This reached 94.95 MHz on seed 1, but the table
had grown to 4,123 LUT4. Most of the growth was the learn choice, where an
8-to-1 mux indexed by a computed round robin index became a shifter. Choosing
the learn as a one-hot vector with an AND-OR mux brought the count to 2,934
LUT4 and gave the results above.

| Version, seed 1 | LUT4 | Fmax (MHz) |
|---|---|---|
| decision and write in one cycle | 2,981 | 62.85 |
| decision registered | 3,356 | 84.01 |
| one-hot issue, tag read at compare | 4,123 | 94.95 |
| one-hot learn choice (delivered) | 2,934 | 89.66 |

The intermediate versions were not kept, and their figures are from one seed
each.

## Checks of the target

Both checks were seen to fail on a copy of the results under
`build/h7/table/ooc_bad`, once with the DP16KD count of seed 3 edited to 13
and once with the Fmax of seed 2 in its report edited to 80.5 MHz:

```
table-ooc: FAIL, seed 3 not 12 DP16KD
ooc_summary: FAIL: table_seed2: clk at 80.5 MHz, under 83.3
```

## Not met or not checked

* The issue path starts at the lookup inputs, because the block RAM address
  is driven from the arriving request in the same cycle. Out of context the
  inputs come from the wrapper's registers next to the table. In the switch
  image they come from the receive side of each port, and the route across
  the die is not timed yet. A register slice on the requests would add a
  cycle and raise the worst lookup latency from 6 to 7 cycles.
* Only the static placer was run. Hold was not examined.
* The figures cover the table alone, with no other logic competing for the
  middle of the die.

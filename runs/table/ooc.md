# Address table, out of context

The table now keeps every way twice and serves lookups on all four block
RAM ports, one lane for each pair of inputs. We timed it three ways, each
against 83.33 MHz (a third above `core_clk`), with Yosys 0.69 and
nextpnr-ecp5 0.11.1:

* alone, inside `tb/unit/table/table_ooc_wrapper.v`, which registers every
  port (`make table-ooc BUILD=build/h14/v3 TABLE_SEEDS="1 2 3 4"`, static
  placer)
* alone with the wrapper's lookup registers held in the shell's edge strips,
  ports 0 to 3 left and 4 to 7 right, by `tb/unit/table/edge_inputs.py`
  (`make table-ooc-edge`, same netlist and seeds)
* next to the crossbar (`make xbar-ooc BUILD=build/h14/v3_xbar_s<n>
  XBAR_TABLE=rtl/switch/address_table.v XBAR_BRAM=32 XBAR_OOC_SEED=<n>`,
  analytic placer, seeds 1 to 4).

Every run used a copy of the working tree on top of `beab6a9` with
`rtl/switch/address_table.v` at sha256 prefix `31417e7335729801` (not yet
committed). The "before" figures are the two-lane table of `d383cf9`
(sha256 prefix `5fa1992e3bd2c522`): its own out-of-context record, the
crossbar record for seed 1 next to the crossbar, and one run of ours for
seed 2 (`make xbar-ooc BUILD=build/h14/before_xbar_s2 XBAR_BRAM=20
XBAR_OOC_SEED=2` on a copy of the tree at `beab6a9`).

## Before and after

| Figure | Two lanes (`d383cf9`) | Four lanes |
|---|---|---|
| DP16KD | 12 | 24 |
| LUT4, table alone (Yosys) | 3,070 | 2,548 |
| LUT4, table in wrapper (Yosys) | 2,934 | 2,547 |
| CCU2C, table alone | 37 | 37 |
| flip-flops, table alone | 1,620 | 1,645 |
| logic cells (TRELLIS_COMB), table in wrapper | 3,036 | 2,649 |
| Fmax alone, seeds 1 to 4 (MHz) | 89.66, 86.10, 91.51, 93.86 | 100.15, 106.04, 102.17, 106.87 |
| Fmax alone, inputs at the edges, seeds 1 to 4 (MHz) | not run | 87.20, 93.90, 90.48, 95.78 |
| Fmax next to the crossbar, seeds 1 to 4 (MHz) | 79.74, 80.81, not run, not run | 85.65, 86.95, 81.40, 86.46 |
| fabric next to the crossbar: LUT4, CCU2C, FF, DP16KD | 9,636, 293, 6,490, 20 | 9,588, 293, 6,515, 32 |
| fabric logic cells, seed 2 | 10,442 | 10,394 |
| latency alone, cycles | 3 | 3 |
| latency, all eight inputs at once with a learn and a host command pending | 6 | 4 |

The latencies come from the unit testbench (`runs/table/checks.md`).

## Worst paths

```
table_seed1:       table_unit.g_copy[1].g_way[3].memory.0.0.DOA10 -> held_slices[3] DI   5.69 ns logic, 4.30 ns routing
table_edge_seed1:  table_unit.g_issue[1].odd_valid (edge) -> learn_tag[3] CE            1.92 ns logic, 9.55 ns routing
xbar seed 1:       u_fabric.g_result[1].u_results.flush -> u_crossbar.u_bulk.busy CE     3.11 ns logic, 8.57 ns routing
xbar seed 2:       express_word -> u_crossbar.u_express.busy CE                          2.92 ns logic, 8.58 ns routing
xbar seed 3:       bulk_word -> g_result[2].u_results.bulk_pop -> u_bulk arbiter -> busy CE  3.11 ns logic, 9.18 ns routing
xbar seed 4:       u_fabric.g_result[3].u_results.write_class -> u_crossbar.u_express.active DI  3.22 ns logic, 8.34 ns routing
Info: Max frequency for clock 'clk': 81.40 MHz (PASS at 62.50 MHz)
xbar-ooc: FAIL, Fmax 81.4 MHz below 83.33
```

Alone, the slowest paths are now the block RAM outputs (4.85 to 5.05 ns
clock to output) into the compare registers. With the inputs at the edges,
every seed's worst path starts at an edge lookup register and runs through
`lookup_free`, the end of the engine's operation and its next choice into
an enable. The address path from the same registers to the block RAM was
not the worst path on any seed. Next to the crossbar, nextpnr reports only
the worst path of the clock, and on all four seeds it lies inside the
crossbar, so the table's own slack there is not known beyond being larger.

## Cause and fix

The two-lane table drove each block RAM address from the arriving request
through the slot owner test, a priority pick and an AND-OR of eight sets.
Next to the crossbar, the route from the request registers added to that
and gave 79.74 and 80.81 MHz, with the worst path from `lookup_pending` to
a block RAM CEA on seed 2. With four lanes, each lane serves a fixed pair
of inputs. Because two lookups of one input are at least two cycles apart,
nothing new arrives on a lane while its odd input waits, so the address is
a three-way select of the waiting set and the two hashes, with no arbiter.

The first four-lane version (same lanes, learn choice as before) reached
93.01 and 95.83 MHz alone and 91.31 and 90.01 MHz with the inputs at the
edges on seeds 1 and 2, but 76.37 MHz next to the crossbar on seed 1. Its
worst path there (13.09 ns, 2.75 ns logic) ran from the round robin
pointer `learn_next` through the rotation, the pick and the AND-OR of the
learn tags into `op_tag`, twelve LUT levels without wide LUTs. We now
register the one-hot choice a cycle before the engine takes it and ignore
a choice whose learn is no longer pending. An idle engine therefore takes a
learn one cycle later. A busy engine finds its next choice already
registered when it finishes an operation, unless that learn arrived in the
cycle before, so the engine's budget does not change. The
change also cut the table from 3,519 to 2,547 LUT4 in the wrapper. We did
not trace which logic Yosys no longer builds.

## Input register

The table has no input register. With its request registers in the edge
strips, the farthest that a tap can sit from the middle, the table still
reached 87.2 MHz or more, and the request path was not the worst path on
any seed. An input register would add a cycle to every lookup (4 alone, 5
at worst) and 400 flip-flops.

## Checks seen to fail

```
table-ooc: FAIL, seed 3 not 24 DP16KD
table-ooc-edge: FAIL, seed 1 inputs not placed
RuntimeError: edge_inputs: expected 200 lookup registers on each edge
xbar-ooc: FAIL, Fmax 80.81 MHz below 83.33
```

The block RAM count was seen to fail on a copy of the final results under
`build/h14/bad`, with the DP16KD count of seed 3 edited to 23. The edge
target failed on its first run because it looked for the placement message
in the nextpnr log, where the script's print does not go. It now keeps the
standard output of nextpnr in `table_edge_seed<n>.out` and looks there. The
placement script raised its error when run on the crossbar's netlist, whose
lookup registers carry other names (192 of 200 found on each side). The
Fmax check of `xbar-ooc` failed on the two-lane table.

## Not met or not checked

* Seed 3 next to the crossbar reaches 81.4 MHz, below 83.33, on a path
  wholly inside the crossbar (input word, result queue, bulk arbiter).
  Seeds 1, 2 and 4 pass with 2.3 to 3.6 MHz to spare, which is a thin
  margin.
* The edge runs place only the lookup registers. The learn and host
  registers stay free, and no other logic competes for the middle of the
  die.
* Hold was not examined.

# Switch image: full place and route

The switch image is placed and routed with `make pnr-switch SEED=n`:
`nextpnr-ecp5 --85k --package CABGA381 --speed 7` (nextpnr 0.11.1, Yosys
0.69), the committed LPF and floorplan, and no `--timing-allow-fail` or
`--lpf-allow-unconstrained`. The switch's own settings are the static
placer, router1, the block RAM plan `side` and the core regions with a gap
of 8 columns (both in `flow/floorplan.py`, described below). The bridge
keeps the analytic placer and uses router1 as well. `pnr-seed1.md` has the utilization
and the clock table of seed 1, `crossings-seed1.txt` the crossing bounds and
the hold check between `core_clk` and `tx_clk`, and `placement.png` the
routed cells of seed 1 coloured by unit. Seeds 2 to 4 have the same files.

## Result (`99e994a`)

Seeds 1 to 4 on the netlist of commit `99e994a` route completely. This
netlist differs from `8ea88d2` only in the grant of the replay engine's
shared SECDED decoder, which now alternates between the classes when both
want a ring read. It has 67,499 logic cells (80.7%), 34,210 flip-flops and
184 of 208 DP16KD, 98 cells more than `8ea88d2`. Every clock but
`core_clk` meets its constraint on every seed, nextpnr reports no hold
violation, all 706 hold paths between `core_clk` and `tx_clk` are met
(least slack 0.64 ns), and the 98 crossings are within their bounds (host
FIFO store paths 3.99 ns or less). The routed I/O check, run by hand on
each routed netlist, fails each run only on nextpnr's `core_clk` error, and
every one of the 101 budgeted pins passes its structural rules. `core_clk`
misses 62.5 MHz on the same path as before, from an ingress queue block RAM
output without register (`DOB17`, 5.05 ns), so there is no bitstream.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` (62.5 MHz) | 53.65 MHz, missed | 56.93 MHz, missed | 53.94 MHz, missed | 51.69 MHz, missed |
| receive clocks (125 MHz), lowest | 160.41 MHz | 169.61 MHz | 180.02 MHz | 157.53 MHz |
| `tx_clk` (125 MHz) | 185.22 MHz | 167.31 MHz | 170.68 MHz | 170.79 MHz |
| `usb_clk` (60 MHz) | 137.01 MHz | 134.39 MHz | 132.93 MHz | 132.66 MHz |
| hold, `core_clk` to `tx_clk` / `tx_clk` to `core_clk`, least slack | 1.40 / 0.80 ns | 1.49 / 0.83 ns | 1.43 / 0.64 ns | 1.43 / 0.80 ns |
| router1 | 2,161 s | 3,476 s | 2,409 s | 2,117 s |

Against `8ea88d2` on the same seeds `core_clk` moved by -4.5 to +7.2 MHz
(seed 2 gained, the others lost), and the worst path of every seed still
starts at a bulk or express ingress queue's `DOB17`, so we read the change
as the placer's spread on a new netlist. The four runs routed side by side
with the bridge's four runs and two testbench runs.

## Result at `8ea88d2`

Seeds 1 to 4 on the netlist of commit `8ea88d2` route completely. This
netlist differs from `4e96497` only in the replay class's end of a replay at
a reset of the link state, which no longer ends a replay in the cycle in
which its header is pushed. It has 67,401 logic cells (80.6%), 34,202
flip-flops and 184 of 208 DP16KD. Every clock but `core_clk` meets its
constraint on every seed, nextpnr reports no hold violation, all 706 hold
paths between `core_clk` and `tx_clk` are met (least slack 0.80 ns), and
the 98 crossings are within their bounds. The routed I/O check
(`tools/check_io_timing.py`, run by hand on each routed netlist because
`flow/pnr.sh` stops at nextpnr's error) fails each run only on nextpnr's
`core_clk` error, and every one of the 101 budgeted pins passes its
structural rules. `core_clk` misses 62.5 MHz on the same path as before,
from an ingress queue block RAM output without register (5.05 ns), so there
is no bitstream.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` (62.5 MHz) | 58.10 MHz, missed | 49.77 MHz, missed | 56.71 MHz, missed | 55.96 MHz, missed |
| receive clocks (125 MHz), lowest | 168.01 MHz | 159.26 MHz | 171.79 MHz | 176.09 MHz |
| `tx_clk` (125 MHz) | 163.59 MHz | 169.72 MHz | 172.59 MHz | 159.77 MHz |
| `usb_clk` (60 MHz) | 136.74 MHz | 125.02 MHz | 132.52 MHz | 126.37 MHz |
| hold, `core_clk` to `tx_clk` / `tx_clk` to `core_clk`, least slack | 1.44 / 0.80 ns | 1.57 / 0.80 ns | 1.48 / 0.80 ns | 1.43 / 0.81 ns |
| router1 | 3,622 s | 2,231 s | 2,678 s | 4,003 s |

The one-line change moved `core_clk` by -0.9 to +8.2 MHz against the
layout of `4e96497` on the same seeds. We take that to be the spread of the
placer on a new netlist rather than a gain of the change, because the worst
path on every seed still starts at an ingress queue's block RAM output
(`DOB17`). The four runs routed side by side with the bridge's runs and two
testbench runs, so the router times are not comparable with the ones below.

## Result at `4e96497`

Seeds 1 to 4 on the netlist of commit `4e96497` route completely. This
netlist carries the flood grant window, the link-reset and rewind mends, the
registered transmit gate, the host FIFO stores in flip-flops and the USB
FIFO pins in their I/O cells, 67,455 logic cells (80.6%), 34,202
flip-flops and 184 of 208 DP16KD. Every clock but `core_clk` meets its
constraint on every seed, nextpnr reports no hold violation, all 706 hold
paths between `core_clk` and `tx_clk` are met (least slack 0.79 ns), and
the 98 crossings are within their bounds. The routed I/O check finds every
one of the 101 budgeted pins with its register in its own I/O cell and its
clock through a DCC, and fails each run only on nextpnr's `core_clk` error.
`core_clk` misses 62.5 MHz on the same path as before, from an ingress
queue block RAM output without register (5.05 ns) across its side of the
die, so nextpnr ends with an error and there is no bitstream.

| Item | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` (62.5 MHz) | 51.28 MHz, missed | 50.65 MHz, missed | 51.17 MHz, missed | 47.78 MHz, missed |
| receive clocks (125 MHz), lowest | 175.32 MHz | 172.03 MHz | 178.44 MHz | 172.92 MHz |
| `tx_clk` (125 MHz) | 173.94 MHz | 158.63 MHz | 170.71 MHz | 154.51 MHz |
| `usb_clk` (60 MHz) | 124.22 MHz | 125.00 MHz | 122.85 MHz | 127.40 MHz |
| router1 | 2,633 s | 3,033 s | 2,572 s | 2,761 s |

The four runs routed side by side with the bridge's four seeds and a CI
run on the machine, so the router times are not comparable with the ones
below.

## Result at `848d980`

Seeds 1, 2 and 3 on the netlist of commit `848d980` route completely. On
every seed every clock but `core_clk` meets its constraint, nextpnr reports
no hold violation, the hold check between the PLL clocks meets all 706
paths, and all 94 crossings are within their bounds. `core_clk` reaches
49.27, 54.15 and 50.21 MHz against 62.5 MHz. Because it fails, nextpnr ends
with an error after writing the routed netlist, the SDF and the report, and
`ecppack` does not run, so there is no bitstream of the switch.

| Item | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 66,875 of 83,640 (80.0%) | same | same |
| flip-flops, DP16KD, LUT RAM | 33,797, 184 of 208, 316 | same | same |
| `core_clk` (62.5 MHz) | 49.27 MHz, missed | 54.15 MHz, missed | 50.21 MHz, missed |
| receive clocks (125 MHz) | 167.73 to 203.42 MHz | 174.06 to 205.17 MHz | 185.74 to 196.73 MHz |
| `tx_clk` (125 MHz) | 176.87 MHz | 194.17 MHz | 189.21 MHz |
| `usb_clk` (60 MHz) | 199.80 MHz | 188.64 MHz | 173.31 MHz |
| hold, nextpnr | no violation | no violation | no violation |
| hold, `core_clk` and `tx_clk` | 706 met, worst 0.80 ns | 706 met, worst 0.80 ns | 706 met, worst 0.80 ns |
| crossings | 94 within bounds | 94 within bounds | 94 within bounds |
| router1 | 1,218 s | about 1,500 s | about 1,400 s |

Seed 1 was also run on the RTL of `415f1d3`, which adds the stall stomp
and requeue (67,211 logic cells, 33,917 flip-flops). It routes in 1,680 s
with the same settings, `core_clk` reaches 49.10 MHz, every other clock is
met (receive clocks 175.78 MHz or more, `tx_clk` 178.22, `usb_clk` 171.61),
nextpnr reports no hold violation, the 706 hold paths are met (worst
0.65 ns) and the 94 crossings are within their bounds
(`pnr-seed1-415f1d3.md`, `crossings-seed1-415f1d3.txt`). Its worst path is
the same ingress queue path, from port 5.

The worst `core_clk` path is the same on all three seeds. On seed 1
(20.30 ns, 7.75 ns logic and 12.55 ns routing) it starts at the output of
one of port 0's bulk ingress queue block RAMs, placed at y = 22, and runs
through the queue's last-word decode at y = 69, the read issue and the
admission count (a carry chain) back to y = 38. The block RAM's output has
no register, so it takes 5.05 ns of the path before any routing. Seeds 2
and 3 show the same path from port 4 and port 0, with 10.72 and 12.17 ns of
routing. The plan `side` keeps a port's block RAMs on its side of the die but
lets them spread over all four block RAM rows, so the three block RAMs of
one queue can sit 47 rows apart. The plan `row`, which gives each port one
row, gave a better estimate after placement (51.15 MHz against 40.37 MHz
with `side`), but router1 had not finished on it after 70 minutes (run r4 R
below). A register at the queue's block RAM output would also cut the path
but adds a cycle to the switch's latency budget.

## What made it route

Until this run no switch netlist had finished routing. Router2 stalled at
19,000 to 32,000 overused wires (earlier runs below), and the congestion
maps put the overuse in the middle of the die. Three changes, each seen in
the maps or in a placed netlist, brought it to a full route.

* **Block RAM plan.** A placed netlist showed the address table's 24 block
  RAMs spread over the whole row y = 22 (x = 6 to 116) and one port's 18
  over two rows from x = 6 to 73, because 88% of the sites are in use and
  the placers take whatever site is free. `BRAM_PLAN=side` keeps each
  port's block RAMs on its side of the die (x up to 51 or from 75) and the
  switch's 32 (table and result queues) in the middle band. On the old
  netlist this cut router2's overuse at the ninth iteration from 19,251 to
  13,964 wires, though it still rose again later.
* **Binary data select in the crossbar.** With the table's block RAMs in
  the middle, the crossbar's input words were the largest share of the
  overuse (express and bulk input words 18%, the planes' own nets 14%, the
  ingress queue outputs 14%). The 32 data bits of every output now select
  through `select8` (LUT4s with the slices' PFUMX and L6MUX21), which
  removes four general nets a bit and 476 logic cells (crossbar record).
* **Core regions with a gap.** `CORE_REGIONS=1 CORE_GAP=8` keeps each
  port's units in its own half (x up to 55 or from 72), leaving the columns
  56 to 71 to the switch's units, which are held in x = 48 to 79. The
  halves are 75% and 77% full of logic cells. With the first two changes,
  router2 reached 3,440 overused wires at iteration 14 (against about
  10,000 without the core regions) and then rose again; with
  `--router2-alt-weights` it fell to about 1,650 and stayed there for 100
  iterations. Router1 on the same placement finished in 1,218 s.

A gap of 12 columns (ports 81% and 83% full) did worse than 8 with both
router2 weightings (4,770 and about 4,000 at best), and the plan `row`
without core regions did no better than `side`.

## Runs

"Router" gives router2's overused wires at the iterations named, or
router1's outcome. All runs use the static placer and seed 1 unless noted.

| Run | Netlist | Settings | Router | Outcome |
|---|---|---|---|---|
| earlier record | `53548f8` | shell floorplan only, static | router2: 19,251 at 9, 22,692 at 13 | stopped |
| earlier record | `53548f8` | shell floorplan only, analytic | router2: 32,275 at 8 | stopped |
| r1 | `53548f8` | `side` | router2: 13,964 at 8, 26,587 at 23 | stopped |
| r1 | `53548f8` | `row` | router2: 16,879 at 9, 20,606 at 14 | stopped |
| r1 | `53548f8` | `side`, analytic | router2: 25,368 at 8, 29,213 at 12 | stopped |
| r1 | `53548f8` | `row`, analytic | router2: 34,473 at 7, 36,378 at 9 | stopped |
| r2 A | `848d980` | `side` | router2: 9,922 at 10, 10,543 at 12 | stopped |
| r2 C | `848d980` | `side` | router2 alt weights: 7,588 at 29 | stopped |
| r2 E | `848d980` | `row` | router2: 13,934 at 6 | stopped |
| r2 F | `848d980` | `side`, seed 2 | router2: 9,262 at 7 | stopped |
| r2 B | `848d980` | `side`, core gap 8 | router2: 3,440 at 14, 9,552 at 26 | stopped |
| r2 D | `848d980` | `side`, core gap 8 | router2 alt weights: about 1,650 from iteration 110 to 150 | stopped |
| r2 H | `848d980` | `side`, core gap 8, seed 2 | router2: 5,338 at 10, 10,905 at 20 | stopped |
| r2 G | `848d980` | `side`, core gap 12 | router2: 4,770 at 14, 8,318 at 21 | stopped |
| r2 J | `848d980` | `side`, core gap 12 | router2 alt weights: about 4,000 at 60 | stopped |
| r2 K, seed 1 | `848d980` | `side`, core gap 8 | router1 | routed, `core_clk` 49.27 MHz |
| r4 P, seed 2 | `848d980` | `side`, core gap 8 | router1 | routed, `core_clk` 54.15 MHz |
| r4 Q, seed 3 | `848d980` | `side`, core gap 8 | router1 | routed, `core_clk` 50.21 MHz |
| r5, seed 1 | `415f1d3` | `side`, core gap 8 | router1 | routed, `core_clk` 49.10 MHz |
| r4 R, seed 1 | `848d980` | `row`, core gap 8 | router1: about 20,000 arcs left after 4,140 s, slowing | stopped |

The estimate of `core_clk` after placement fell from 48.81 MHz (shell
floorplan only) to 40.37 MHz with the core regions; after routing seed 1
reached 49.27 MHz.

## Checks seen to fail

`BRAM_PLAN` with a value other than `none`, `side` and `row` stops the
floorplan script. With the core regions, the first version of the block
RAM plan skipped the block RAMs that the core regions had already taken and
stopped with `RuntimeError: floorplan: no block RAM found for bram_middle`;
the plan now narrows them. A core gap of 12 stopped with `RuntimeError:
floorplan: core_right is 95% full of DP16KD` until the fill check left the
block RAMs to the plan. `tools/pnr_summary.py` prints `FAIL: $glbnet$core_clk
at 49.27 MHz misses 62.5 MHz` for seed 1 and exits with 1, and likewise for
seeds 2 and 3.

## Not done

* `core_clk` misses by 8.4 to 13.2 MHz; no path has been pipelined yet,
  and no bitstream exists for the switch.
* The RTL of `415f1d3` was placed and routed on seed 1 only.
* The routing congestion was judged by router2's maps and by a demand
  estimate from the placed netlist (bounding boxes of every net), not by
  any router1 report.

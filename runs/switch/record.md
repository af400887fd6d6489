# Switch image: full place and route

The switch image is placed and routed with the bridge's settings
(`make pnr-switch SEED=n`: `nextpnr-ecp5 --85k --package CABGA381 --speed 7`,
the committed LPF, the shell floorplan, the analytic placer, router2, no
`--timing-allow-fail` or `--lpf-allow-unconstrained`). No run of the switch
has finished routing yet, so there is no routed utilization, clock table,
hold result or crossing report. What the runs printed is below, together
with the placement-only analysis that shows where the image stands.

## Where it stands

The image packs into 72,015 of 83,640 logic cells (86%) at `b3d2b9e`, and
into 74,728 (89%) at `437e93d`, after the replay classes gained their
output buffers. Router2 does not converge at the lower of these densities. In every run its overuse falls
for five to eight iterations and then stays between 18,000 and 29,000
wires, or rises again, while the bridge at 69% falls below 100 by its
twentieth iteration. The congestion map that router2 writes
(`--router2-heatmap`) puts the worst of it in the middle of the die, around
the crossbar and the address table, but every part of the die is
congested, not one spot.

Placement alone already misses `core_clk` by far. `make place-switch
SEED=1` places the image with the static placer and writes the delays that
nextpnr estimates for the unrouted nets, and `tools/placed_paths.py` finds
the longest paths from that SDF and groups them by unit. Its worst path
agrees with nextpnr's own estimate to 0.01 ns on both netlists below.
`placed-paths-seed1.md` is its report at `b3d2b9e`, and `placement.png` the
placement of that run (not routed).

| Netlist | Worst path | `core_clk` estimate | Endpoints above 14 ns | Longest group |
|---|---|---|---|---|
| `cf72ec9` | 25.92 ns | 38.57 MHz | 7,768 | ingress queue block RAM, header test, round-robin arbiter, output state of the crossbar |
| `b3d2b9e` (input slices) | 22.87 ns | 43.72 MHz | 4,214 | ingress queue block RAM, repeat decision, word count of the queue |

The input slices of `b3d2b9e` removed the crossbar group, which was the
only one that crossed the die without a register. What remains is
logic inside the units of each port (ingress queues, transmit path, replay
engine, counters) at 16 to 23 ns, the same logic that takes 13 to 15 ns in
the bridge at 69%. At 86% the cells of one port are spread over a larger
area and every net is longer. We take this as the main finding: the
switch image will not close at this density, and the next step is to cut
its area to the working aim of about 75%, not to pipeline single paths.

## Runs

Placement and routing runs on the synthesized netlists below. "Placed"
gives the `core_clk` estimate after placement; "Router" the last overuse
figures seen.

| Run | RTL | Placer | Router | Placed | Router | Outcome |
|---|---|---|---|---|---|---|
| seed 1 | `aa13f22` | analytic | router2 | 43.69 MHz | overuse 31,867 rising to 33,539 (iterations 15, 16) | stopped after about 80 minutes |
| seed 1 | `cf72ec9` | analytic | router2 | | | failed to legalize a flip-flop packed with a shell cell in the left strip |
| seed 2 | `cf72ec9` | analytic | router2 | | overuse 30,691 at iteration 7, rising to 38,304 at 12 | stopped |
| seed 1 | `cf72ec9` | static | router2 | 38.57 MHz | 24,660 at iteration 8, 25,817 at 10 | stopped |
| seed 2 | `cf72ec9` | static | router2 | 39.88 MHz | 25,798 at iteration 9 | stopped |
| seed 1, no floorplan | `cf72ec9` | static | router2 | 34.56 MHz | 26,722 at iteration 7, 29,292 at 11 | stopped |
| seed 1, no floorplan | `cf72ec9` | analytic | router2 | 42.50 MHz | 30,681 at iteration 8, 37,678 at 12 | stopped |
| seed 1, placement of the static run | `cf72ec9` | static | router2 `--router2-alt-weights` | 38.57 MHz | 69,472 at iteration 1 (117,617 without the option), 28,312 at 8 | stopped |
| seed 1, placement of the static run | `cf72ec9` | static | router1 | 38.57 MHz | 135,591 arcs still to route after 4,530 s | stopped |
| seed 1 | `b3d2b9e` | static | router2 `--router2-alt-weights` | 43.72 MHz | 25,286 at iteration 11, 18,561 at 41, falling by about 10 an iteration | stopped after about 140 minutes |
| seed 1, the same placement | `b3d2b9e` | static | router1 | 43.72 MHz | 115,573 arcs still to route after 3,910 s | stopped |
| seed 1 | `b3d2b9e` | analytic, `--placer-heap-beta 0.85` | router2 `--router2-alt-weights` | 51.12 MHz | 31,387 at iteration 15 | stopped |
| seed 2 | `b3d2b9e` | analytic, `--placer-heap-beta 0.85` | router2 `--router2-alt-weights` | 52.53 MHz | 37,645 at iteration 6, 24,106 at 37 | stopped |

Synthesis without `-nowidelut` was tried once at `e937ade` as a way to
fewer cells. It packed into 74,140 logic cells, 2,509 more, so it was
dropped.

The analytic placer with a lower density limit gives the best estimate
after placement (51 to 53 MHz against 44 with the static placer), and
the static placer with the alternate router weights the lowest overuse, but
no setting comes near a routed design. The runs on `437e93d` were not made,
because that netlist is larger still.

## Checks seen to fail

`tools/placed_paths.py` stops with `placed_paths: /tmp/bad.sdf has no
TIMESCALE 1ps line` on an SDF without a time scale, and on an SDF without
interconnect delays or with a combinational loop in the same way.

## Not done

* No routed switch, so no clock, hold or crossing figure.
* The placement picture is of a placed, not a routed, netlist.

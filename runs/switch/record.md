# Switch image: full place and route

The switch image is placed and routed with the bridge's settings
(`make pnr-switch SEED=n`: `nextpnr-ecp5 --85k --package CABGA381 --speed 7`,
the committed LPF, the shell floorplan, the analytic placer, router2, no
`--timing-allow-fail` or `--lpf-allow-unconstrained`). `PLACER=static`
selects the static placer and `CROSSBAR_SPLIT=1` adds the crossbar regions
described below, each in a folder of its own. No run of the switch has
finished routing, so there is no routed utilization, clock table, hold
result or crossing report. What the runs printed is below, with the
congestion maps that router2 wrote.

## Where it stands

At `53548f8` the image packs into 67,427 of 83,640 logic cells (80.6%),
33,749 flip-flops and 184 of 208 DP16KD, against 74,696 (89%) at `7381010`.
The cut came from every unit (table below). Router2 still does not
converge. With the static placer its overuse falls to about 19,300 wires by
the ninth iteration and then rises again, and with the analytic placer it
stays above 31,000. At 89% the same runs stopped at about 20,000 to 25,000
and 30,000 to 38,000. So the cut of 7,300 cells moved the plateau by a few
thousand wires only, which says that density alone is not the cause.

The congestion maps (`--router2-heatmap`) of a static run on an
intermediate netlist (68,280 cells) show where it is. After seven
iterations 57% of the overuse sits in the 10% most congested tiles, and
nearly all of it in the middle of the die, between x = 42 and 84 and
between y = 12 and 72, while the outer thirds are almost clean. By wire
type the overuse is on the local wires into the slices (type NONE in
nextpnr, 41% at iteration 2) and the length-2 vertical wires (18%), so the
middle of the die runs out of the wires that reach slice inputs. Grouped
by the hierarchy of the nets that use the overused wires, the replay
engines take 24.5%, the switch units 23.7% (table read data, the two
crossbar planes and their input words, the output slices and result
queues), the ingress queues 12.3% and the transmit paths 8.6%.

| Unit, per port unless marked | `7381010` | `53548f8` |
|---|---|---|
| replay engine | 3,038 | 2,627 |
| transmit path | 1,396 | 1,228 |
| receive MAC | 946 | 804 |
| port counters | 737 | 698 |
| ingress queues | 915 | 868 |
| address tap | 430 | 193 |
| crossbar, once | 7,159 | 6,811 |
| address table, once | 2,575 | 2,444 |
| full image, packed | 74,696 | 67,427 |

The unit figures are from synthesizing each unit alone and packing it out
of context (`make area` has the full table in `runs/area/units.md`).

## Crossbar split

The middle of the die holds the crossbar, the address table, the result
queues, and the ends of every stream that runs between a port and the
crossbar. `CROSSBAR_SPLIT=1` keeps each port's input and output slices of
the crossbar, with the data multiplexers that synthesis names after the
output slices, out of the band x = 48 to 79, on the side of the port's
shell strip (8,074 cells in two regions). Only the planes' control, the
table and the result queues stay free to sit in the middle. With the
static placer the split run stayed higher than the run without it (24,467
wires at iteration 7 against 20,019, 26,495 at iteration 10), because every
input word now crosses to four outputs on the far side instead of meeting
them in the middle. It is kept as an option for the next attempt, not used.

## Runs

Runs on the netlists below. "Placed" gives the `core_clk` estimate after
placement, "Router" the overuse that router2 printed.

| Run | RTL | Cells | Placer | Router | Placed | Router | Outcome |
|---|---|---|---|---|---|---|---|
| seed 1 | `aa13f22` | | analytic | router2 | 43.69 MHz | 31,867 rising to 33,539 (iterations 15, 16) | stopped after about 80 minutes |
| seed 1 | `cf72ec9` | 72,015 | analytic | router2 | | | failed to legalize a flip-flop packed with a shell cell in the left strip |
| seed 2 | `cf72ec9` | 72,015 | analytic | router2 | | 30,691 at iteration 7, rising to 38,304 at 12 | stopped |
| seed 1 | `cf72ec9` | 72,015 | static | router2 | 38.57 MHz | 24,660 at iteration 8, 25,817 at 10 | stopped |
| seed 2 | `cf72ec9` | 72,015 | static | router2 | 39.88 MHz | 25,798 at iteration 9 | stopped |
| seed 1, no floorplan | `cf72ec9` | 72,015 | static | router2 | 34.56 MHz | 26,722 at iteration 7, 29,292 at 11 | stopped |
| seed 1, no floorplan | `cf72ec9` | 72,015 | analytic | router2 | 42.50 MHz | 30,681 at iteration 8, 37,678 at 12 | stopped |
| seed 1, placement of the static run | `cf72ec9` | 72,015 | static | router2 `--router2-alt-weights` | 38.57 MHz | 69,472 at iteration 1 (117,617 without the option), 28,312 at 8 | stopped |
| seed 1, placement of the static run | `cf72ec9` | 72,015 | static | router1 | 38.57 MHz | 135,591 arcs still to route after 4,530 s | stopped |
| seed 1 | `b3d2b9e` | 72,015 | static | router2 `--router2-alt-weights` | 43.72 MHz | 25,286 at iteration 11, 18,561 at 41, falling by about 10 an iteration | stopped after about 140 minutes |
| seed 1, the same placement | `b3d2b9e` | 72,015 | static | router1 | 43.72 MHz | 115,573 arcs still to route after 3,910 s | stopped |
| seed 1 | `b3d2b9e` | 72,015 | analytic, `--placer-heap-beta 0.85` | router2 `--router2-alt-weights` | 51.12 MHz | 31,387 at iteration 15 | stopped |
| seed 2 | `b3d2b9e` | 72,015 | analytic, `--placer-heap-beta 0.85` | router2 `--router2-alt-weights` | 52.53 MHz | 37,645 at iteration 6, 24,106 at 37 | stopped |
| seed 1, heat maps | intermediate | 68,280 | static | router2 | 39.77 MHz | 20,153 at iteration 8, 20,997 at 9 | stopped, maps kept |
| seed 1 | intermediate | 68,280 | analytic | router2 | 50.07 MHz | 31,957 at iteration 7, 32,386 at 8 | stopped |
| seed 1 (`make pnr-switch SEED=1`) | `53548f8` | 67,427 | analytic | router2 | 54.14 MHz | 38,594 at iteration 4, 32,275 at 8 | stopped |
| seed 1, `PLACER=static` | `53548f8` | 67,427 | static | router2 | 48.81 MHz | 19,251 at iteration 9, 22,692 at 13 | stopped |
| seed 1, `PLACER=static CROSSBAR_SPLIT=1` | `53548f8` | 67,427 | static | router2 | 48.59 MHz | 24,467 at iteration 7, 26,495 at 10 | stopped |
| seed 1, synthesis without `-nowidelut` | `53548f8` | 70,128 | analytic | router2 | 48.49 MHz | 35,218 at iteration 6, 35,407 at 7 | stopped |
| seed 1, synthesis without `-nowidelut` | `53548f8` | 70,128 | static | router2 | | | stopped in placement after 40 minutes without a line of progress |

The intermediate netlist is the tree with most of the area cuts merged,
before the last commits of each unit; it was not committed as such.

Synthesis without `-nowidelut` was tried at `e937ade` as a way to fewer
cells and packed into 2,509 more, so it was dropped. At `53548f8` it was
tried again for another reason: wide multiplexers built from the slices'
own PFUMX and L6MUX paths need fewer general wires. It packed into 70,128
cells and its analytic run stayed at about 35,000 overused wires, no
better than the same run without it, so the flow keeps `-nowidelut`.

## Checks seen to fail

`tools/placed_paths.py` stops with `placed_paths: /tmp/bad.sdf has no
TIMESCALE 1ps line` on an SDF without a time scale, and on an SDF without
interconnect delays or with a combinational loop in the same way. The
floorplan script with `CROSSBAR_SPLIT=1` on the bridge's netlist, which has
no crossbar, stops with `RuntimeError: floorplan: no cells found for
crossbar_left; check the crossbar instance names`.

## Not done

* No routed switch, so no clock, hold or crossing figure.
* The placement picture is of a placed, not a routed, netlist.
* The next step is the middle of the die, not the cell count: fewer nets
  that end there (for example the table's read data and the crossbar's
  input words) or a crossbar whose outputs sit with their ports and whose
  inputs are sent once across the middle.

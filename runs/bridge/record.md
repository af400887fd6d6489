# Bridge image: full place and route

All runs use `nextpnr-ecp5 --85k --package CABGA381 --speed 7` with the
committed LPF, the analytic placer and router1, and no `--timing-allow-fail`
or `--lpf-allow-unconstrained` (`flow/pnr.sh`, `make pnr-bridge SEED=n`).
nextpnr is 0.11.1 and Yosys 0.69. The per-seed excerpts are `pnr-seed1.md`
to `pnr-seed4.md`, the crossing and hold reports `crossings-seed1.txt` to
`crossings-seed4.txt` (every crossing, the hold summary of both directions
between `core_clk` and `tx_clk`, and the least-slack hold paths), and
`placement.png` is seed 1 with its cells coloured by unit (made with
`tools/placement_png.py --routed` from the routed netlist). They come from
the netlist of the RTL at commit `99e994a`, placed with the shell
floorplan (`flow/floorplan.py`), and were written by `make record-bridge`. Each run also ends
with the routed I/O check (`tools/check_io_timing.py`, its report
`io_timing.md` in the run's folder).

## Current result (`99e994a`)

This netlist differs from `8ea88d2` only in the grant of the replay
engine's shared SECDED decoder, which now alternates between the classes
when both want a ring read, so that a bulk replay that the merge has
started is no longer left without words while the transmit gate drains a
dropped express replay. It has 53,213 logic cells (63.6%), 27,479
flip-flops and 136 of 208 DP16KD, 98 cells more than `8ea88d2`. With
router1 all four seeds meet every clock and pack their bitstreams. nextpnr
reports no hold violation inside any clock, all 706 hold paths between
`core_clk` and `tx_clk` are met on every seed (least slack 0.62 ns), the
98 crossings are within their bounds on every seed (host FIFO store paths
3.68 ns or less against 16.0 and 16.67 ns), and all 101 budgeted pins pass
the routed I/O check.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 76.98 | 73.62 | 77.05 | 73.39 |
| `tx_clk` | 125 | 221.09 | 225.94 | 171.06 | 200.84 |
| receive clocks, lowest | 125 | 188.61 | 184.43 | 193.16 | 187.76 |
| `usb_clk` | 60 | 116.89 | 117.33 | 122.59 | 126.21 |
| router1 time | | 551 s | 677 s | 827 s | 588 s |

`core_clk` fell by 0.3 to 3.9 MHz against `8ea88d2` on the same seeds.
We take that for the placer's spread on a new netlist, because none of the
four worst paths runs through the decoder's grant. They are a
counter scanner's value select (seed 1), the transmit MAC's `frame_coming`
count (seed 2), the bulk class's boundary select from `rewind_seq` (seed 3)
and the host's MAC address register into port 7's transmit path (seed 4, 5.41 ns of
routing across the die). The four runs routed side by side with the
switch's four runs and two testbench runs.

## Result at `8ea88d2`

This netlist differs from `4e96497` only in the replay class's end of a
replay at a reset of the link state, which no longer ends a replay in the
cycle in which its header is pushed. It has 53,115 logic cells (63.5%),
27,471 flip-flops and 136 of 208 DP16KD. With router1 all four seeds meet
every clock and pack their bitstreams. nextpnr reports no hold violation
inside any clock, all 706 hold paths between `core_clk` and `tx_clk` are
met on every seed (least slack 0.62 ns), the 98 crossings are within their
bounds on every seed (host FIFO store paths 3.38 ns or less against 16.0
and 16.67 ns), and all 101 budgeted pins pass the routed I/O check.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 80.86 | 74.00 | 77.33 | 74.82 |
| `tx_clk` | 125 | 180.02 | 222.97 | 185.94 | 187.69 |
| receive clocks, lowest | 125 | 193.35 | 188.57 | 191.75 | 194.63 |
| `usb_clk` | 60 | 130.89 | 125.31 | 131.89 | 131.93 |
| router1 time | | 767 s | 603 s | 591 s | 549 s |

The same four placements were routed first with router2, the bridge's
router until then. Seed 1 did not converge: the overused wires fell to 147
at iteration 60 and then rose again, to 1,535 at iteration 126, when we
stopped it about 40 minutes after the run began. Seeds 2 to 4 routed in 270 to 310 s, and
seed 4 missed `core_clk` by 0.33 ns on the known loop from a replay class's
output buffer count through the transmit gate and the merge's start
decision (15 LUT levels, 81% of the path in routing). router1 on the same
placements (the placer's last line agrees in timing cost and wirelength on
every seed), routed all four and took 9 to 14 MHz more. We did not trace
which arcs the two routers lay differently. router1 is therefore the bridge's router now, as it already
was the switch's. Seed 1 routed with router1 twice and gave the same
bitstream both times.

| `core_clk` (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| router2 | not converged | 64.67 | 66.80 | 61.23, missed |
| router1 | 80.86 | 74.00 | 77.33 | 74.82 |

## Result at `4e96497`

This layout carries the link-reset and rewind mends, the bridge fabric's
close of a flushed copy, the receive packer's end of frame, the counter
mends, the host FIFO stores in flip-flops and the USB FIFO pins registered
in their I/O cells. It has 53,141 logic cells (63%), 27,500 flip-flops and
136 of 208 DP16KD. All four seeds meet every clock, and ecppack packed
their bitstreams. nextpnr reports no hold violation inside any clock, all
706 hold paths between `core_clk` and `tx_clk` are met on every seed (least
slack 0.62 to 0.95 ns), the 98 crossings are within their bounds on every
seed, and all 101 budgeted pins have their registers in their I/O cells
with their clocks through DCCs.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 66.01 | 65.64 | 69.60 | 63.05 |
| `tx_clk` | 125 | 145.41 | 164.07 | 179.76 | 162.47 |
| receive clocks, lowest | 125 | 154.92 | 149.05 | 152.16 | 172.00 |
| `usb_clk` | 60 | 120.48 | 125.30 | 118.48 | 129.28 |

The first try of this layout (seed 1 on a merge of the same mends) reached
55.25 MHz. Its worst path began at the port's one reset branch, placed 33
columns from the transmit MAC that gates its handshakes with the reset, a
7.2 ns route. With a reset branch of its own for each transmit MAC the same
seed reached 61.35 MHz, and the worst path became the known loop from a
replay class's output buffer through the transmit gate into the merge's
start decision, which the rewind mend had made one LUT level deeper. The
gate's drop decision is now a register loaded from the next values of its
terms (`runs/replay/transmit_gate.md`), and the final netlist meets the
clock on every seed. Seed 4 has the least margin (0.55 MHz).

The two host FIFO stores are flip-flops now, and the
crossing check bounds them by the worst path of their clock pair (3.30 to
4.53 ns against 16.0 and 16.67 ns). On the full design nextpnr's per-net
report gives one head bit of `u_to_host` the read clock as its worst launch,
so the check first failed with `7 of 8 read head bits reached from the
store`; it now needs at least one head bit seen and bounds all of them by
the clock pair's worst path, which covers every path from the store.

## Result at `53548f8`

The area cuts of every unit took the bridge from 58,657 to 52,693 logic
cells (63%), 27,106 flip-flops and 136 of 208 DP16KD. All four seeds meet
every clock and ecppack packed their bitstreams. Hold between `core_clk`
and `tx_clk` is met on all 706 paths of every seed (worst slack 0.80 ns),
nextpnr reports no hold violation inside any clock, and all 94 crossings
are within their bounds on every seed. Router2 needed 48 iterations on
seed 1 against about 25 before, so the bridge is not free of congestion
either.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 65.02 | 62.71 | 69.57 | 64.78 |
| `tx_clk` | 125 | 167.64 | 188.29 | 187.48 | 149.34 |
| worst `rgmii_rxc` | 125 | 141.36 | 158.76 | 148.61 | 165.34 |
| `usb_clk` | 60 | 184.20 | 179.44 | 175.10 | 180.70 |

Seed 2 keeps 0.21 MHz. Its worst `core_clk` path runs from the host's MAC
address register, which drives every port from one place, into the output
word of port 1's transmit path, 72% of it routing. The register changes
only on a host write, but it is timed as any other path.

## Result at `bf4f514`

Seeds 1, 3 and 4 meet every clock and ecppack packed their bitstreams.
Seed 2 misses `core_clk` by 1.36 MHz. Hold between `core_clk` and `tx_clk`
is met on all 706 paths of every seed (worst 0.62 ns), nextpnr reports no
hold violation inside any clock, and all 94 crossings are within their
bounds on every seed.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 64.57 | 61.14 (missed) | 62.62 | 68.25 |
| `tx_clk` | 125 | 181.72 | 179.24 | 184.30 | 190.19 |
| worst `rgmii_rxc` | 125 | 160.80 | 153.37 | 156.47 | 154.80 |
| `usb_clk` | 60 | 177.78 | 192.90 | 168.44 | 181.39 |

Utilization: 57,985 of 83,640 TRELLIS_COMB (69%), 28,066 flip-flops, 136
of 208 DP16KD. The worst `core_clk` path of seed 2 runs from the front
count of a replay class's output FIFO through the replay engine's head
gate and the transmit merge's start decision into the merge's output
word, with routing about three quarters of it. This is the same loop that
limited the bridge before.

## Result at `437e93d`

The RTL gained the transmit MAC's resume bit and caught-up close, and the
replay classes' timer rule, since the result of `f9c2a80` below. In
`437e93d` the fill of a bridge's replay buffer was still a 10-bit counter
of its own. Seeds 1 and 2 met every clock (`core_clk` 63.17 and 64.71
MHz) and seeds 3 and 4 missed `core_clk` at 62.40 and 57.03 MHz, with
hold and crossings met on all four. The worst path of seed 4 started at
the read pointer of a replay class's output FIFO, passed the head gate and
the transmit merge's start decision, and ended in that 10-bit fill counter
through its carry chain (17.5 ns, 76% routing). In `bf4f514` the bridge's
fill is the front's own 4-bit count, which takes the wide counter off that
loop. Utilization was 58,657 TRELLIS_COMB (70%).

A first run of the same seeds at `36d051f`, when the bridge still carried
the switch's block RAM output buffer (60,104 cells, 72%), missed
`core_clk` on seeds 2 and 4 (59.77 and 62.43 MHz) on the same kind of
path, and seeds 1 and 3 were stopped before they finished routing. This is
why the bridge went back to the 8-word FIFO in `437e93d`.

## Result at `f9c2a80`

Every clock is met on all four seeds, and so is hold between `core_clk`
and `tx_clk`. ecppack packed a bitstream on every seed.

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 64.36 | 65.80 | 64.27 | 66.92 |
| `tx_clk` | 125 | 147.47 | 164.39 | 178.38 | 182.52 |
| worst `rgmii_rxc` | 125 | 153.07 | 158.33 | 147.45 | 160.05 |
| `usb_clk` | 60 | 187.90 | 191.50 | 184.60 | 172.38 |

Utilization (the same netlist on every seed): 57,775 of 83,640
TRELLIS_COMB (69%), 27,986 flip-flops, 136 of 208 DP16KD, 12 of 56 DCCA,
332 LUT RAM cells, 122 I/O, no multiplier. At `a373b16` it was 64,967
logic cells (78%) and 128 DP16KD; the savings are the MACs' CRC steps
(`runs/rx/area.md`, `runs/tx/area.md`), the replay engine
(`runs/replay/area.md`) and the statistics moved into one block RAM a port
(`runs/host/counters.md`). Synthesis took about 13 minutes and each seed 25
to 35 minutes, with the four seeds and up to nine other jobs sharing the
machine.

The worst `core_clk` paths are still mostly routing (83% on seed 1, 2.69 ns
of logic and 12.85 ns of routing). The margin is 1.8 to 4.4 MHz.

Hold. nextpnr 0.11.1 runs a hold analysis within each clock and prints it
only when it finds a violation; none of the four seeds printed one. Between
`core_clk` and `tx_clk`, which nextpnr treats as unrelated, the crossing
check now reads the routed SDF that `flow/pnr.sh` writes
(`tools/hold_check.py`). On every seed all 706 paths meet hold: the 370
flop-launched paths from `core_clk` to `tx_clk` with 1.4 ns or more of slack,
and the 48 from `tx_clk` to `core_clk` with 0.62 ns or more. The other 288
paths start at the serializers' LUT RAM writes, for which nextpnr has no
delay arc, so the tool would take their delay as zero and they would miss
hold by 0.164 ns. They are declared false with `--false-write`, because
the reader never takes the entry being written: the serializer's assertion
in `rgmii_tx` checks that in every simulation, and `test-shell-tx-plant`
shows it firing on a serializer that fills all eight entries. The hold
check itself fails on a small PLL design with `tx_clk` one VCO cycle late
and with a clock delayed through LUTs (`test-hold-pll`).

```
hold: core_clk -> tx_clk: 658 paths (288 from a LUT RAM write, 288 of them false), worst slack 1.411 ns
hold: tx_clk -> core_clk: 48 paths (0 from a LUT RAM write, 0 of them false), worst slack 0.624 ns
check_crossings: PASS: 94 crossings within their bounds, 706 hold paths met
```

The crossing check passes 94 crossings on every seed: the Gray pointer
buses of the receive and host FIFOs, the receive, host and transmit reset
releases, the clock-alive synchronizers, the MDIO input, and the related
`core_clk` and `tx_clk` paths.

## Runs of the area work

| RTL | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 (`core_clk`, MHz) |
|---|---|---|---|---|---|
| `a373b16` | 64,967 | 63.44 | 61.63 | 56.94 | 66.00 |
| `aa13f22` (smaller MACs and replay engine, ring output register) | 61,688 | 68.05 | 64.74 | 60.73 | 66.44 |
| `f9c2a80` (statistics in block RAM, NAK written a cycle after admission) | 57,775 | 64.36 | 65.80 | 64.27 | 66.92 |
| `cf72ec9` (the switch's DA marker and early cut, unused ports in the bridge) | 57,853 | 64.96 | router2 had not converged | 68.59 | 62.92 |

The last commit changed the receive and transmit MACs for the switch. In
the bridge their new ports are unused or tied to zero, and the bridge's 35
two-card traces are byte-identical before and after, but synthesis gives
78 more logic cells and a different placement. On that netlist seeds 1, 3
and 4 met every clock, and hold and the 94 crossings passed on each. On
seed 2 router2 was still working after about 40 minutes of routing, its
overuse rising from 84 to 3,938 wires between iterations 313 and 353, when
this record was written, so that seed has no result at `cf72ec9`. The
figures at the top of this record are those of `f9c2a80`.

At `aa13f22` seed 3 missed with 60.73 MHz. Its worst path ran from the
registered class of a tag through the sequence compare (a carry chain),
the admission and refusal decision and the NAK priority logic into the
clock enable of the NAK number register: nine levels, 2.94 ns of logic and
13.53 ns of routing. The NAK that a refusal or a frame ahead asks for is
now written one cycle after the admission decision. Nothing else writes a
class's NAK state in that cycle, because two tags of one class are far
more than a cycle apart, and a NAK is still never written in resync. The
replay engine's unit test checks the NAK one cycle later. On `f9c2a80` that
path is gone from the top of every seed.

The core regions of the floorplan (`CORE_REGIONS=1`, units 2 to 4 of each
side in its half of the block RAM rows) were tried on seeds 1 and 2 of
`a373b16` and gave 64.30 and 62.08 MHz against 63.44 and 61.63 without
them, within the spread between seeds (`runs/shell/floorplan.md`), so they
stay off.

## Closing the core clock

The first four seeds (netlist of commit `9061849`) reached 54.5 to 58.2 MHz
on `core_clk`, and neither the receive clocks nor `tx_clk` were met. Each
later run below kept the fixes before it. Each column is a full run of all
eight ports on the seeds given.

| Clock (MHz) | `9061849`, seeds 1 to 4 | Reset tree, seeds 1 to 3 | Replay admission and shell, seeds 1 to 4 | `1757ebf`, seeds 1 to 4 | `a373b16`, seeds 1 to 4 |
|---|---|---|---|---|---|
| `core_clk` | 54.54 to 58.17 | 52.68 to 59.05 | 53.71 to 54.77 | 64.60 to 67.61 | 56.94 to 66.00 |
| `tx_clk` | 108.06 to 128.90 | 117.84 to 151.52 | 169.38 to 191.50 | 159.08 to 168.35 | 166.25 to 185.32 |
| worst `rgmii_rxc` | 102.46 to 117.26 | 102.72 to 114.81 | 148.68 to 160.85 | 144.13 to 159.29 | 145.56 to 163.24 |

Reset tree. The single core reset register drove every port and took
6 to 7 ns of routing before any logic. A register per port, one for the
fabric and one for the host bridge (`rtl/top/reset_branch.v`, kept as its
own hierarchy so that synthesis does not merge the branches) took it out.
The first attempt marked the branch registers `keep`, and Yosys merged
them anyway into one flop that the report named `fabric_rst`. The fabric's
drop counter was registered in the same run.

Replay admission and shell. The replay class registered its admission fit
and its table writes (`runs/replay/ooc.md`), and the shell's receive FIFO
full flag and per-port transmit reset closed every receive clock and
`tx_clk` (`runs/shell/ooc.md`). `core_clk` did not move, because the worst
paths now ran from the replay engine's INIT decode through a new
combinational gate into the transmit merge's credit register (18.3 to
18.6 ns, 16 to 19 logic levels), and in the receive MAC from its input
slice through the CRC to the stream registers (18.4 ns). The queue's block
RAM outputs also fed the fabric's drop logic and came back to the queue's
read enable.

`1757ebf`. The transmit path and the gate were retimed (`runs/tx/ooc.md`), the
receive MAC was retimed without a new cycle (`runs/rx/ooc.md`), the fabric's
first register slice was moved onto the queue outputs ahead of the drop
logic, and the shell floorplan was applied (`runs/shell/floorplan.md`).
Every clock was met on all four seeds (utilization 64,643 TRELLIS_COMB,
30,606 flip-flops), with no hold violation and a bitstream on each seed.

`a373b16`. Giving up the ring on a link reset added a few gates to the
replay class, and two of the four seeds then missed `core_clk` on routed
paths of three logic levels, as described above.

## First round (commit `9061849`)

The first attempts used the static placer that the plan asked for. On a
version of the design with a stand-in replay engine it left 16 of the 56
block RAMs overlapping after more than 4,000 iterations and never
legalized, with or without the floorplan. The receive-queue unit had shown
the same alone. We moved to the analytic placer. With the shell floorplan
(`flow/floorplan.py`) the analytic placer stopped with "Unable to find legal
placement" twice, first for a carry cell that nextpnr created between a
shell cell and a core cell, and after that was fixed for a LUT of port 5's
I/O unit. The runs of this round therefore went without the floorplan.
The cause was found and fixed later (`runs/shell/floorplan.md`).

router1 needed more than 12 minutes for the first 90,000 arcs of 160,000 on
the stand-in design, so the runs use router2, which finishes in a few
minutes once placement is done.

The first full run (netlist of the tree just before commit `9061849`,
seed 1) reached 50.29 MHz on `core_clk`. Its worst path started at the
receive FIFO's block RAM output, 5.05 ns into the cycle, and ran through the
receive MAC's CRC and tag logic. Commit `9061849` put a register slice in
front of the receive MAC. The four seeds below are that netlist.

| Clock (MHz) | First run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk`, 62.5 | 50.29 | 55.96 | 58.17 | 54.54 | 57.10 |
| `tx_clk`, 125 | 136.89 | 123.69 | 128.90 | 111.64 | 108.06 |
| worst `rgmii_rxc`, 125 | 117.80 | 117.26 | 103.65 | 102.46 | 106.15 |
| `usb_clk`, 60 | 192.23 | 183.49 | 155.21 | 165.89 | 158.38 |

Utilization on seed 1: 65,696 of 83,640 TRELLIS_COMB (78%), 28,117
flip-flops, 128 of 208 DP16KD, 12 of 56 DCCA global buffers, 122 I/O, no
multiplier.

The crossing check (`tools/check_crossings.py`, `make record-bridge`)
passes on every seed: the 16 Gray pointer buses of the receive FIFOs, the
four of the host FIFOs, eight receive reset releases, the host path resets,
eight clock-alive synchronizers, the MDIO input, and the related
`core_clk` and `tx_clk` paths (worst 6.84 ns against 8 ns on seed 1).

The summaries of this round did not yet read nextpnr's hold analysis.

### Causes of the first misses

- `core_clk`: on seed 2 the worst path (17.19 ns) runs from the last fabric
  register slice of port 7's express stream through the replay engine's
  admission compare (a carry chain on the frame's word count) into the
  table-write arbitration between the two classes and the bulk class's held
  write. The admission compare and the class arbitration each need a
  register stage. This path did not show out of context, where the fabric
  inputs came straight from pins.
- `rgmii_rxc`: the worst paths are the receive FIFO's write side (the
  incremented Gray pointer compared for full, nine LUT levels) and the
  packer's byte-valid enables, 7 to 9.5 ns with 70 to 80% routing. Out of
  context the same unit reached 179 MHz. The fixed regions of the shell,
  which keep each port's I/O unit beside its pins, are the first remedy,
  and the full flag can be registered because the core reads at twice the
  write rate.
- `tx_clk`: the worst path is the transmit reset fanning out from one
  register to the ODDR cells of all eight ports (7.76 ns). The DDR output
  registers need no reset, or one synchronizer per port.
- Area: the design fills 78% of the logic cells. Each replay engine is
  about 3,200 cells against its estimate of 1,200, and the CRC logic of the
  two MACs about 1,700 a port. The switch image adds a crossbar and an
  address table on top of this, so area work comes before the switch.

## Port-to-port latency

Measured in the Verilator two-card testbench (`make test-tb`, RTL of commit
`f9c2a80`, on a checkout of that commit), from the first preamble nibble at
a card's RX pin to the first preamble nibble of the same frame at the
partner's TX pin. The bench prints two figures: the worst over every frame,
including frames that waited for the tail of an earlier frame at their
output, and the worst over the frames that the specification's limit
covers (an idle output, no queue above its PAUSE threshold, no reset or
stopped clock nearby), which the `latency_600` assertion judges.

| Case | Frames | Worst, every frame (ns) | Mean (ns) | Worst, idle output (ns) | Every frame at `a373b16` (ns) |
|---|---|---|---|---|---|
| `tb_line_rate_short` | 1,680 | 526.0 | 441.2 | 398.0 | 542.0 |
| `tb_s1_idle_acks` | 2,800 | 526.0 | 434.9 | 398.0 | 542.0 |
| `tb_drift_ppm` | 800 | 556.4 | 469.5 | 405.0 | 572.6 |

The 16 ns less than at `a373b16` is the replay engine taking a header in
its first offered cycle while its region has 256 words free. The worst idle
output over all 35 cases is 526.0 ns (`tb_reset_core`, `tb_reset_pll`,
`tb_flip_fields`), which leaves 74 ns to the limit. The assertion did not
fire in any case, and it fires on the planted wire delay of
`test-tb-plants`.

# Bridge image: full place and route

All runs use `nextpnr-ecp5 --85k --package CABGA381 --speed 7` with the
committed LPF, the analytic placer and router2, and no `--timing-allow-fail`
or `--lpf-allow-unconstrained` (`flow/pnr.sh`, `make pnr-bridge SEED=n`).
nextpnr is 0.11.1 and Yosys 0.69. The per-seed excerpts are `pnr-seed1.md`
to `pnr-seed4.md`, the crossing reports `crossings-seed1.txt` to
`crossings-seed4.txt`, and `placement.png` is seed 1 (made with
`tools/placement_png.py` from nextpnr's `--placed-svg`). They come from the
netlist of the RTL at commit `a373b16`, placed with the shell floorplan
(`flow/floorplan.py`), and were written by `make record-bridge`.

## Current result

The netlist is that of the RTL at commit `a373b16`, which gives up the
replay ring on a reset of a port's own link state. Every clock is met on
seed 1, the seed that `make pnr-bridge` uses by default, and on seed 4.
Seeds 2 and 3 miss `core_clk`. nextpnr's hold analysis reports no violation
on any seed, and ecppack packed a bitstream on seeds 1 and 4 (nextpnr stops
before it on the other two).

| Clock (MHz) | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 62.5 | 63.44 | 61.63 (missed) | 56.94 (missed) | 66.00 |
| `tx_clk` | 125 | 166.25 | 171.97 | 173.31 | 185.32 |
| worst `rgmii_rxc` | 125 | 163.24 | 158.65 | 161.52 | 145.56 |
| `usb_clk` | 60 | 174.09 | 185.87 | 166.14 | 208.46 |

Utilization (the same netlist on every seed): 64,967 of 83,640
TRELLIS_COMB (78%), 30,606 flip-flops, 128 of 208 DP16KD, 12 of 56 DCCA,
460 LUT RAM cells, 122 I/O, no multiplier. Synthesis took about 6 minutes
and each seed 18 to 21 minutes of placement and routing, with four seeds
and other jobs sharing the machine.

The misses are routing. On seed 3 the worst path runs from the bulk class's
`tx_next` to the reset of its replay timer, 17.56 ns of which 2.91 ns is
logic; on seed 2 from the registered INIT decode to the count of stale
heads, 16.23 ns of which 3.16 ns is logic. The netlist of commit `1757ebf`,
which differs only in the few gates of the ring give-up, met `core_clk` on
all four seeds (64.60 to 67.61 MHz, see below), so the margin of this clock
depends on placement and is thin. On that netlist the worst path was a
replay ring block RAM output, about 5 ns into the cycle because its output
register is not used, into the syndrome register of its SECDED decoder.

nextpnr 0.11.1 runs a hold analysis and prints it only when it finds a
violation. `make test-hold-check` places a small design with a clock
delayed through four LUTs and shows the summary failing on it, and the same
design without the delay passing. None of the four seeds printed a hold
violation. nextpnr treats `core_clk` and `tx_clk` as unrelated clocks,
so hold between them is not analysed by any tool here.

The crossing check (`tools/check_crossings.py`) passes 94 crossings on
every seed: the Gray pointer buses of the receive and host FIFOs, the
receive, host and transmit reset releases, the clock-alive synchronizers,
the MDIO input, and the related `core_clk` and `tx_clk` paths (worst 6.27 ns
against 8 ns).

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
`a373b16`, on a copy of the tree with that RTL; the RTL of `1757ebf` gave
the same figures), from the first preamble
nibble at a card's RX pin to the first preamble nibble of the same frame at
the partner's TX pin:

| Case | Frames | Worst (ns) | Mean (ns) | Worst at `c2fb177` (ns) |
|---|---|---|---|---|
| `tb_line_rate_short` | 1,680 | 542.0 | 461.2 | 526.0 |
| `tb_s1_idle_acks` | 2,800 | 542.0 | 454.9 | 526.0 |
| `tb_drift_ppm` | 800 | 572.6 | 456.0 | 556.6 |

The 16 ns more than at `c2fb177` is the one cycle that the replay engine's
registered admission fit added. The retiming of the receive MAC and the
transmit path added none. These cases have no PAUSE, replay or reset. The
figures are over every frame, including frames that waited for the tail of
the previous one, so they bound the latency at an idle output from above.
The margin to the specification's 600 ns limit is 27.4 ns. The testbench's
`latency_600` assertion judges every frame that meets an idle output with no
queue above its PAUSE threshold. It did not fire in any case, and it fires
on the planted wire delay of `test-tb-plants` (812.4 ns).

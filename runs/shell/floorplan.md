# Shell floorplan in the full bridge image

The shell regions are applied by `flow/floorplan.py`, a nextpnr `--pre-place`
script. Unit 1 of ports 0 to 3 goes into a strip along the left I/O edge,
ports 4 to 7 into the same strip on the right edge, and the host bridge
(`u_host`) into the top right corner next to its bank 1 pins and the PLL.
The host register file (`u_host.u_regs`) is the one part of the bridge that
is left free, for the reason given under Results.

| Region | Tiles (x0, y0, x1, y1) | Contents | LUT bels | DP16KD bels |
|---|---|---|---|---|
| `shell_left` | 1, 2, 8, 93 | `g_port[0..3].u_io` | 4,760 | 12 |
| `shell_right` | 118, 2, 125, 93 | `g_port[4..7].u_io` | 4,760 | 8 |
| `shell_top_right` | 88, 1, 113, 23 | `u_host` but `u_host.u_regs` | 4,160 | 11 |

Each port needs about 480 LUTs, 310 flip-flops and one DP16KD, so a strip is
about 40% full. The reset synchronizers of `clock_reset` are left to the
placer, which puts them near their loads, and the PLL sits at EHXPLL_UR
because of its reference pin. A full run with the floorplan is
`make pnr-floorplan BUILD=... SEED=n`, which calls `flow/pnr.sh` with
`FLOORPLAN=1`.

## Why the placement was illegal

The first version of the script chose a cell's region from its name. After
Yosys flattens the design, each cell is named after one of the nets it
drives, and a net that crosses a port of `shell_port_io` has a name on both
sides. A cell outside the unit could therefore carry the unit's name and
the other way round. In the netlist of the bridge record, for example, the
host register flop that drives `rx_reset_host` of port 5 was called
`g_port[5].u_io.rx_reset_host_TRELLIS_FF_Q`, and the register read LUT in
front of it `g_port[3].u_io.rx_reset_host_LUT4_B_Z_LUT4_Z_4`. The script put
the LUT into `shell_left` and the flop into `shell_right`.

nextpnr packs a LUT and the flop on its DI input into one slice, and it does
the same with the two halves of a carry cell, the cells of a carry chain and
the cells of a distributed RAM. Such a group is placed as one cluster, so a
group whose cells are held to two different regions has no legal location
at all. The analytic placer then gives up with the error of the earlier
runs:

```
ERROR: Unable to find legal placement for cell 'g_port[3].u_io.rx_reset_host_LUT4_B_Z_LUT4_Z_4'
of type 'TRELLIS_COMB' after 57306318 attempts, check constraints and utilisation.
```

A diagnostic pass over that netlist after packing found 12 LUT and
flop pairs with two different regions (4 between the left and right strips,
8 between the left strip and the top right corner). The carry cell of the
first failure was the same fault inside a chain. The regions themselves
were large enough and of the right tiles.

## Fix

Three changes make the floorplan legal.

* `shell_port_io` carries `(* keep_hierarchy *)`, so Yosys keeps it as a
  module and nextpnr names every cell inside a port `g_port[n].u_io.<cell>`.
  Membership is now exact.
* The script joins the cells that nextpnr packs together (a flop with the
  LUT on its DI input, nets from FCO, OFX, WADO and WDO) and gives each
  group the one region that its members ask for. A core cell packed with a
  shell cell follows the shell cell. A group that asks for two regions is
  left free, and the script prints how many cells that affects.
* The two transmit reset relays of each port are left free, so that the
  placer can put them between the clock logic and the pins.

The host register file was freed after the first four runs, see Results.

The script prints its own summary. For the netlist of the runs below:

```
floorplan: 3184 cells constrained to shell_left (1, 2, 8, 93), 224 of them packed with a shell cell
floorplan: 3184 cells constrained to shell_right (118, 2, 125, 93), 224 of them packed with a shell cell
floorplan: 424 cells constrained to shell_top_right (88, 1, 113, 23), 32 of them packed with a shell cell
floorplan: 0 cells left free because their slice or chain spans two regions
```

In each strip, 144 of the 224 are the core's register slice behind the
receive FIFO (36 flops a port, each packed with the abort multiplexer LUT of
`shell_port_io` that drives it), and 80 are carry cells that nextpnr renames
without the instance path when it splits a CCU2C. On the old netlist the
script (with the host registers still in the corner) left 24 cells free and
was legal as well.

## Results

All runs use `flow/pnr.sh` (analytic placer, router2, no allow-fail
option). The old-RTL run uses the bridge netlist that was in `build/synth/`
before this change. The new netlist is commit `66babe7` with the shell RTL
of this change.

| Clock (MHz) | Before | Old RTL, regions | New RTL, no regions | Final, seed 1 | Final, seed 2 | Final, seed 3 | Final, seed 4 |
|---|---|---|---|---|---|---|---|
| `rgmii_rxc[0]` | 128.24 | 141.82 | 148.39 | 175.87 | 182.58 | 180.54 | 169.92 |
| `rgmii_rxc[1]` | 141.72 | 140.43 | 157.55 | 145.41 | 173.64 | 165.54 | 178.19 |
| `rgmii_rxc[2]` | 136.72 | 130.86 | 168.78 | 165.54 | 181.72 | 142.13 | 169.75 |
| `rgmii_rxc[3]` | 125.23 | 133.12 | 170.94 | 163.48 | 157.80 | 168.15 | 174.92 |
| `rgmii_rxc[4]` | 117.26 | 131.04 | 171.32 | 175.50 | 162.84 | 177.12 | 160.03 |
| `rgmii_rxc[5]` | 123.87 | 111.99 | 169.89 | 154.80 | 175.56 | 154.58 | 165.59 |
| `rgmii_rxc[6]` | 137.76 | 143.37 | 177.78 | 172.53 | 173.07 | 181.03 | 165.23 |
| `rgmii_rxc[7]` | 123.69 | 140.43 | 185.80 | 180.15 | 180.34 | 169.00 | 166.56 |
| `tx_clk` | 123.69 | 82.95 | 179.34 | 183.89 | 162.00 | 176.18 | 179.66 |
| `core_clk` | 55.96 | 52.44 | 55.17 | 57.47 | 56.01 | 55.36 | 56.32 |
| `usb_clk` | 183.49 | 162.95 | 170.30 | 176.87 | 159.39 | 166.72 | 166.17 |

The first three columns are seed 1. "Before" is seed 1 of the bridge record,
which ran without regions because they were illegal. Its seeds 2 to 4
reached 103.65 to 106.15 MHz on the worst receive clock and 108.06 to 128.90
MHz on `tx_clk`. With the new RTL and the final regions, every receive clock
and `tx_clk` met 125 MHz on all four seeds, the worst being 142.13 MHz
(`rgmii_rxc[2]`, seed 3).

The first four runs with the new RTL held the whole host bridge in the
corner. They met every receive clock and `tx_clk` as well (worst receive
clock 138.75 MHz, worst `tx_clk` 165.92 MHz), but `core_clk` dropped to
55.29, 50.15, 50.30 and 51.33 MHz. On every seed the worst `core_clk` path
started at the `mac_address` register in the corner and ran across the die
into the `mac_address + port` carry chain of a port's transmit MAC:

```
Info:   clk-to-q  0.46  0.46 Source u_host.u_regs.mac_address_TRELLIS_FF_Q_29.Q
Info:    routing 11.79 12.25 Net mac_address[28] (88,20) -> (22,73)
```

The register file serves every port from `core_clk`. Its only crossing is
the MDIO input synchronizer, a single bit without a bound, and its MDIO and
PHY reset pins sit on the PHY banks at the left and right edges, not in the
corner. Leaving it free therefore changes none of the bounds that the fixed
regions are meant to hold. The final table is with it free. The final runs
used a copy of the script that differs only in this rule, and the committed
script prints the same counts on this netlist.

The column with the old RTL shows that the regions alone do not close the
shell. The full flag path of port 5 still took 8.9 ns, the pointer carry chain
and about nine LUT levels, although all of it sat within two tiles.
`tx_clk` fell to 82.95 MHz, because the old transmit reset flop was named
after port 0 and was held in the left strip, so the net had to reach the
right strip:

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].u_io.tx_reset_TRELLIS_FF_Q.Q
Info:    routing 11.24 11.70 Net tx_rst (8,30) -> (121,19)
```

With the relays, the longest routed hop of the transmit reset was the first
one, 5.01 ns and 5.39 ns on seeds 1 and 4 of the first four runs, and the
worst `tx_clk` path is the serializer's own load logic inside one strip, for
example on seed 1 of those runs:

```
Info:   clk-to-q  0.46  0.46 Source g_port[6].u_io.u_rgmii_tx.read_pointer_TRELLIS_FF_Q.Q
Info: 1.29 ns logic, 4.74 ns routing
```

`tools/check_crossings.py` finds every crossing of all nine runs with the
new RTL, 94 entries each, every one within its bound. With the
arguments of the release record it still fails on one of them:

```
check_crossings: FAIL: reset crossing into tx_rst_TRELLIS_FF_Q.LSR from core_clk is not in the crossing list
```

That flop is the second stage of the `tx_clk` reset synchronizer in
`clock_reset`. In the old netlist it was named
`g_port[0].u_io.tx_reset_TRELLIS_FF_Q` and was counted, wrongly, as a reset
release of port 0. It now carries the top-level net name, like the host
reset flop that the record already lists as `host_rst`, so the release
record needs `--reset tx_rst` as well. With that argument all 94 crossings
pass. The 40 new entries are the `tx_clk` to `core_clk` releases of
`port_tx_reset` into the write side of each serializer, at most 1.91 ns.

## Core regions

With `CORE_REGIONS=1` the same script also places units 2 to 4 of each
port, that is every cell under `g_port[n].u_port`. Ports 0 to 3 go into
`core_left` and ports 4 to 7 into `core_right`, so that each replay loop
stays on its own side. Cells under `g_switch` (the crossbar and the address
table) go into `core_middle`, which is created only when such cells exist.
The default is off.

| Region | Tiles (x0, y0, x1, y1) | LUT bels | DP16KD bels | Bridge cells | Bridge DP16KD |
|---|---|---|---|---|---|
| `core_left` | 1, 1, 63, 94 | 42,160 | 108 | 31,582 (75%) | 64 (59%) |
| `core_right` | 64, 1, 125, 94 | 41,480 | 100 | 31,937 (77%) | 64 (64%) |
| `core_middle` | 48, 1, 79, 94 | 21,760 | 52 | none in the bridge | |

Every fabric column from x = 2 to 124 has 680 LUT bels, and the block RAMs
sit in four rows (y = 22, 46, 70, 82), so a half of the die cannot be
smaller than all of its rows if it is to hold the 60 block RAMs of four
ports. The four ports of a side take about 28,400 cells. With the 3,184
cells of their shell strip, which lies inside the half, a half is 75 to
77% full, about the 78% of the whole device. The split column is the
middle of the die (`CORE_SPLIT`, 63 by default), and the script stops if a
region is more than 90% full. The middle region overlaps both halves. Its
21,760 LUT bels and 52 block RAMs would hold the 7,200 LUTs and 24 block
RAMs of the estimates for units 5 and 6, but in the switch image it shares
them with the ports of both sides, which fill three quarters of it now. A
core cell that nextpnr packs with a shell cell stays in the shell strip.
The 68 cells that the script now leaves free are packed groups whose names
point to ports of both sides.

We ran `make pnr-bridge BUILD=build/h3` on seeds 1 and 2, with and without
`CORE_REGIONS=1`, on the bridge netlist of commit `21d93f8` (the RTL of
`a373b16`, the release runs). The runs without regions reproduce the
release runs of the bridge record exactly, to the routed wire count.

| Figure | Seed 1 | Seed 1, regions | Seed 2 | Seed 2, regions |
|---|---|---|---|---|
| `core_clk` (MHz), target 62.5 | 63.44 | 64.30 | 61.63 (missed) | 62.08 (missed) |
| worst `core_clk` path, logic / routing (ns) | 3.21 / 12.55 | 3.48 / 12.07 | 3.16 / 13.06 | 3.37 / 12.73 |
| routing share of that path | 80% | 78% | 81% | 79% |
| `tx_clk` (MHz) | 166.25 | 173.91 | 171.97 | 161.45 |
| worst `rgmii_rxc` (MHz) | 163.24 | 155.06 | 158.65 | 161.39 |
| placer's wirelength estimate | 451,631 | 445,212 | 461,730 | 469,914 |
| routed wires | 1,060,577 | 1,061,679 | 1,067,262 | 1,066,883 |
| worst hold slack, `core_clk` to `tx_clk` / back (ns) | 1.112 / 0.624 | 0.968 / 0.624 | 1.281 / 0.803 | 1.158 / 0.645 |

The routing share and the wirelength come from `tools/pnr_summary.py`,
which now lists the worst path of every clock. It fails on a log whose
critical path reports are missing (`sed '/Critical path report for clock/d'`
on the seed 1 log):

```
- FAIL: log has no critical path report per clock
```

The regions gain 0.86 MHz on seed 1 and 0.45 MHz on seed 2, and seed 2
still misses `core_clk`. The worst path loses about two points of routing
share. The placer's wirelength estimate falls by 1.4% on seed 1 and rises
by 1.8% on seed 2, and the routed wire count moves by 0.1%. The gain is
well inside the spread between seeds (56.94 to 66.00 MHz in the bridge
record), so `CORE_REGIONS` stays off by default.

The regions cannot do much for the paths that limit `core_clk` now, because
those paths stay inside one port. Without regions the placer already keeps
ports 0 to 3 on the left and 4 to 7 on the right (`runs/bridge/placement.png`).
On seed 1, with and without regions, the worst path runs inside the counters
of one port:

```
Info:   clk-to-q  0.46  0.46 Source g_port[0].u_port.u_counters.fold_index_TRELLIS_FF_Q_2.Q
Info:                          Sink g_port[0].u_port.u_counters.store.0.15$DPRAM_COMB1.WD
Info: 3.48 ns logic, 12.07 ns routing
```

On seed 2 it runs from the replay engine's express FIFO read into the
transmit path's output word of port 7 with regions, and from the INIT flag
of port 7's replay engine into its stale header list without. Each port
takes about a quarter of its half, so a path inside one port can still
cross 12 ns of routing.

The script stops on a region that is too full or empty. Run on the bridge
netlist with `CORE_SPLIT=20` and with an instance path that matches nothing:

```
RuntimeError: floorplan: core_left is 244% full of TRELLIS_COMB, over the 90% that leaves the placer room
RuntimeError: floorplan: no cells found for core_left; check CORE_PORT_INSTANCE
```

## Hold between `core_clk` and `tx_clk`

`core_clk` and `tx_clk` come from one PLL and rise together, so every path
between them is a same-edge hold path, as inside one clock. nextpnr 0.11.1
treats the two as unrelated and does not analyse hold across them, so
`tools/hold_check.py` does it from the routed SDF. `tools/check_crossings.py`
calls it with `--hold core_clk,tx_clk --sdf ... --netlist ... --lpf ...`.

The tool takes the earliest arrival from every flop and block RAM output of
one clock through LUTs and carry cells to every input that the other clock
captures. The clock arrival at each end is the PLL phase plus the routed
delay from the PLL output to the clock pin, earliest at the launching end
and latest at the capturing end. Slack is the data arrival minus the
capture clock arrival and the hold time. A pin that the data reaches with
neither a hold check nor an arc onwards, a clock that has no single PLL
source, an inverted clock or a missing PLL parameter fails the check.

| Quantity | Where it comes from |
|---|---|
| clock-to-Q, LUT and carry delays | SDF IOPATH, least of min:typ:max |
| routed nets, data and clock | SDF INTERCONNECT, least value (greatest for the capture clock) |
| hold time | SDF SETUPHOLD, greatest value |
| PLL phases | PLL parameters in the routed netlist and the reference FREQUENCY in the LPF, ideal |
| global clock network | no delay, as nextpnr models it (only the PLL to DCCA hop counts, 0.15 ns on both clocks) |
| LUT RAM write to read data | not in nextpnr's model, taken as 0 ns |
| jitter and clock uncertainty | none |

`flow/pnr.sh` writes the SDF from now on. For the four release seeds of the
bridge record we wrote it by loading each `routed.json` into nextpnr again
with `--no-pack --no-place --no-route --sdf`. On seed 1 the greatest route
delay of all 23,778 flop-driven arcs in the run's own timing report is
exactly the SDF value plus the 0.46 ns clock-to-Q, so the reloaded routing
is the routing of the run. The least values of that report are 0.01 to
1.25 ns larger than clock-to-Q plus the SDF least value, so the SDF is the
more pessimistic source for hold. One thing does change on reloading. The
least FCI to F delay of 5,572 carry cells drops from 0.251 ns to 0.211 ns,
and we kept that pessimism. No path between the two clocks runs through a
carry cell, and seed 1 gives the same 706 slacks from either SDF.

Results on the release seeds (netlist of the RTL at `a373b16`):

| Seed | `core_clk` to `tx_clk`, flop and block RAM paths | worst slack (ns) | `tx_clk` to `core_clk` paths | worst slack (ns) | LUT RAM write paths under 0 ns | worst slack (ns) |
|---|---|---|---|---|---|---|
| 1 | 370 | 1.112 | 48 | 0.624 | 280 of 288 | -0.164 |
| 2 | 370 | 1.281 | 48 | 0.803 | 280 of 288 | -0.164 |
| 3 | 370 | 1.182 | 48 | 0.641 | 280 of 288 | -0.164 |
| 4 | 370 | 1.138 | 48 | 0.799 | 280 of 288 | -0.164 |

```
hold: core_clk -> tx_clk: 658 paths (288 from a LUT RAM write), worst slack -0.164 ns at g_port[0].u_io.ser_ready_TRELLIS_FF_Q_DI_LUT4_Z_A_...
hold: tx_clk -> core_clk: 48 paths (0 from a LUT RAM write), worst slack 0.624 ns at g_port[6].u_io.ser_ready_TRELLIS_FF_Q.LSR, ...
check_crossings: 280 errors in .../bridge-seed1/report.json
```

Every path launched by a flop passes on every seed. The 370 `core_clk` to
`tx_clk` paths are the serializer's write pointer into the load and pointer
logic of the `tx_clk` side and the transmit reset request, and the 48 the
other way are `port_tx_reset` into the write side. The check still fails on
every seed, and on the four core region runs above, because of the
serializer's eight-word store in `rgmii_tx`. It is LUT RAM written on `core_clk` and read without a clock
into `current_data` on `tx_clk`. nextpnr has no arc from the write clock to
the read data, so the tool launches a write at 0 ns. The read data then
reaches a flop in the same slice after 0.10 ns, 0.16 ns short of its hold
time. The real write-to-read delay is larger, but the tool has no figure
for it and does not guess one. The path is also false by the FIFO rule. A
write changes the word that `tx_clk` reads only when the FIFO is empty, and
then `load`, the clock enable of `current_data`, is low in that cycle
because `fifo_empty` still sees the old write pointer (those paths meet
hold by 0.97 ns or more in every run here). No test asserts this, so the
failure stands.

`python3 -m pytest -q tools/hold_check_test.py` synthesizes and places
`tests/cases/hold_pll.v`, a PLL with the card's settings and one short path
each way, in three versions. The tool passes the clean one (slack 0.438 ns
and 0.447 ns) and fails with `tx_clk` one VCO cycle late (`TX_CPHASE=5`)
and with `tx_clk` delayed through four LUTs (`SKEW=1`):

```
hold_check: FAIL: hold violated core_clk -> tx_clk by 1.162 ns at q_tx_first_TRELLIS_FF_Q.M (from q_core_TRELLIS_FF_Q.Q)
hold_check: FAIL: hold violated core_clk -> tx_clk by 2.121 ns at q_tx_first_TRELLIS_FF_Q.M (from q_core_TRELLIS_FF_Q.Q)
```

The same test fails the tool on an SDF without the capture flop's checks,
a netlist without a PLL phase, an LPF without the reference frequency, a
truncated SDF and an unknown clock name, and shows that
`check_crossings.py` carries the verdict. The nine tests take about 11 s.

## What was not checked

* `core_clk` missed 62.5 MHz on every run, as in the bridge record. On
  seeds 2 to 4 of the final runs the worst path starts at the bulk ingress
  queue's block RAM, outside the shell. On seed 1 it starts at the core
  reset flop of `clock_reset`, which the placer put at (90,29), and
  needs 7.60 ns of routing to reach the left half. That flop is free, and
  was not looked at further.
* nextpnr 0.11.1 runs a hold analysis and prints it only when it finds a
  violation (`make test-hold-check` shows it failing on a delayed clock). No
  run here printed one. Hold between `core_clk` and `tx_clk` is checked by
  `tools/hold_check.py` only on the release seeds and the core region runs,
  not on the nine runs of this record above.
* The hold check knows one timing corner, nextpnr's own speed grade 7 model,
  and has no figure for PLL jitter, global clock skew or the LUT RAM write
  to read delay. Setup from a LUT RAM write to its `tx_clk` reader is not
  timed by either tool.
* nextpnr stopped with errors on `core_clk`, so no bitstream was packed from
  these runs.
* The pin-to-register timing of the RGMII inputs and outputs (IDDRX1F and
  ODDRX1F) was not looked at.
* Only the bridge image was built. The switch image has no netlist yet, so
  `core_middle` has never held a cell.
* The core regions ran on two seeds only. `make pnr-bridge` does not count
  `CORE_REGIONS` among the inputs of its stamp, so a run with the other
  setting into the same build folder is taken as up to date. We used a
  second build folder for the runs with regions.
* The netlist was synthesized with `flow/synth.sh` from a copy of the
  committed tree in which only `rtl/shell/` held the new files, because other
  units were being edited in the checkout at the time. It is therefore not
  the output of `make synth-bridge` on the final tree.
* The static placer was not tried with the new script.

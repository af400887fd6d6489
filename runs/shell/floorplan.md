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

## What was not checked

* `core_clk` missed 62.5 MHz on every run, as in the bridge record. On
  seeds 2 to 4 of the final runs the worst path starts at the bulk ingress
  queue's block RAM, outside the shell. On seed 1 it starts at the core
  reset flop of `clock_reset`, which the placer put at (90,29), and
  needs 7.60 ns of routing to reach the left half. That flop is free, and
  was not looked at further.
* nextpnr 0.11.1 runs a hold analysis and prints it only when it finds a
  violation (`make test-hold-check` shows it failing on a delayed clock). No
  run here printed one. Hold between `core_clk` and `tx_clk`, which nextpnr
  treats as unrelated, is not checked.
* nextpnr stopped with errors on `core_clk`, so no bitstream was packed from
  these runs.
* The pin-to-register timing of the RGMII inputs and outputs (IDDRX1F and
  ODDRX1F) was not looked at.
* Only the bridge image was built. The switch image has no netlist yet.
* The netlist was synthesized with `flow/synth.sh` from a copy of the
  committed tree in which only `rtl/shell/` held the new files, because other
  units were being edited in the checkout at the time. It is therefore not
  the output of `make synth-bridge` on the final tree.
* The static placer was not tried with the new script.

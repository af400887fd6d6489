# Shell units timed out of context

Each unit was synthesized alone with `synth_ecp5 -top <unit>` and placed and
routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context
--placer static --seed 1`, its clocks set by `flow/shell_ooc_clocks.py` and its
cells held in the left I/O strip by `flow/floorplan.py` (`SHELL_OOC_PORT=0`).
`make shell-ooc` repeats the runs and prints this table from the nextpnr
reports. The target is a third above the clock (166.7 MHz for 125 MHz, 83.3
MHz for 62.5 MHz, 80 MHz for the 60 MHz host clock).

| Unit | LUT4 | FF | DP16KD | Clock | Target (MHz) | Fmax (MHz) | Margin |
|---|---|---|---|---|---|---|---|
| shell_port_io | 476 | 307 | 1 | core_clk | 83.3 | 148.9 | met |
| shell_port_io | 476 | 307 | 1 | rgmii_rxc | 166.7 | 213.5 | met |
| shell_port_io | 476 | 307 | 1 | tx_clk | 166.7 | 234.7 | met |
| rgmii_rx | 338 | 105 | 0 | rx_clk | 166.7 | 228.5 | met |
| rgmii_tx | 148 | 77 | 0 | core_clk | 83.3 | 289.9 | met |
| rgmii_tx | 148 | 77 | 0 | tx_clk | 166.7 | 264.8 | met |
| async_fifo | 111 | 100 | 1 | read_clk | 83.3 | 199.9 | met |
| async_fifo | 111 | 100 | 1 | write_clk | 166.7 | 281.0 | met |
| clock_alive | 33 | 17 | 0 | core_clk | 83.3 | 306.2 | met |
| clock_alive | 33 | 17 | 0 | rx_clk | 166.7 | 663.6 | met |
| clock_reset | 3 | 8 | 0 | core_clk | 83.3 | 1215.1 | met |
| clock_reset | 3 | 8 | 0 | host_clk | 80.0 | 1109.9 | met |
| clock_reset | 3 | 8 | 0 | tx_clk | 166.7 | 1206.3 | met |

LUT4 counts every TRELLIS_COMB cell, so carry and distributed RAM cells are
included.

## Receive side

The first `shell_port_io` run reached only 156.6 MHz on `rgmii_rxc`. The
critical path ran from `write_enable` through the pointer increment carry
chain, the Gray conversion and the 10-bit full compare into the `write_full`
flop (2.19 ns logic, 4.20 ns routing, 6.39 ns in all). We then prepared both
outcomes (pointer held and pointer advanced) from registers and let the
write select one, and did the same for the empty flag on the read side.

In the full bridge image that was still not enough. There the write side of
the FIFO and the packer's byte enables took 7 to 9.5 ns, 70 to 80% of it
routing, because the port's cells were spread over the die. Two changes
shorten both paths for any placement:

* The write side now keeps the next pointer (binary and Gray) in registers,
  and `write_full` compares only registers, with no term from
  `write_enable`. The flag is therefore set one word early, when at most one
  word is free, so a write in the same cycle can never overrun it. The core
  reads at twice the write rate, so the FIFO never comes near that word.
* The packer decodes the preamble byte, the SMD codes and the good-byte
  condition (DV high, ER low) one stage earlier, straight from the DDR
  registers, so its state and byte enables start from flops.

| Run | rgmii_rxc Fmax | async_fifo write_clk Fmax | core_clk Fmax |
|---|---|---|---|
| both outcomes prepared, floorplan | 179.2 MHz | 184.6 MHz | 146.7 MHz |
| registered full, early decode, floorplan | 213.5 MHz | 281.0 MHz | 148.9 MHz |

`rgmii_rx` synthesized alone grew from 146 to 326 LUT4 (66 L6MUX21 cells),
while the whole port stayed at 476 cells against 471. The growth comes from
the ABC mapping of the unit alone and was not looked into further.

## Transmit reset

The transmit reset used to reach the serializer and the DDR output registers
of all eight ports straight from the one synchronizer flop in the clock
logic. In the full image that net crossed the die and took 8.44 ns. Each
port now passes `tx_reset` through two relay flops, which the floorplan
leaves free, into its own reset flop (`port_tx_reset`) beside its pins. The
placer can then spread the distance over three timed hops. Both sides of the
serializer FIFO take `port_tx_reset`, the `core_clk` side included. A write
pointer cleared by `core_reset` three cycles ahead of the read pointer would
make the serializer send stale words, and the reset testbench caught exactly
that on its first run (`transmit byte 6c, expected 00`).

The port reset lags `tx_reset` by three `tx_clk` edges, so TX_CTL is low from
the fourth `tx_clk` edge after `tx_reset` rises, and the serializer leaves
reset three edges after `tx_reset` falls. When the PLL stops on a loss of
lock, the relays hold their last value, so the bytes of the frame in flight
continue for up to three cycles after the clock returns before the port
reset cuts the frame. The `tb_shell_resets` testbench checks TX_CTL low from
the fourth edge and from the first edge of the port reset, and it compares
no bytes between `tx_reset` rising and the port reset.

## Checks seen to fail

Two checks were added to the shell testbenches and each was run once on a
bad input, outside the committed files.

| Check | Bad input | What it printed |
|---|---|---|
| `tb_shell_rx`: no write while the receive FIFO is full, over eight back-to-back 1,522-byte frames with the receive clock 100 ppm fast and the core clock 100 ppm slow | the core reads one cycle in four during those frames (`-DSHELL_RX_SLOW_READER`) | `FAIL 78420000: receive FIFO full while the packer writes`, then `FAIL tb_shell_rx: 1558 errors` |
| `tb_shell_resets`: TX_CTL low from the fourth `tx_clk` edge after `tx_reset` rises | a copy of `shell_port_io.v` with a third relay flop, so the port reset comes one edge later | `FAIL 27840400: TX_CTL high while the transmit domain is in reset` |

On the committed RTL the back-to-back run reports `FIFO full in 0 rx_clk
cycles, 0 writes while full`.

## What these runs do not cover

* The DDR registers are replaced by `flow/ooc_io_stubs.v` in these runs,
  because an out-of-context design has no pads for IDDRX1F and ODDRX1F. The
  pin-to-register timing of RGMII is not covered here. The fabric paths behind
  the pin register are.
* Out of context the relay flops sit next to their port, so the three hops
  of the transmit reset are only timed in the full runs.
* nextpnr only reports the `core_clk` to `tx_clk` paths. They are held to
  8 ns by `tools/check_crossings.py` (3.85 ns and 2.40 ns in the
  `shell_port_io` run), and hold on them is not checked.
* One port of unit 1 uses 476 LUT4 cells, so eight ports need about 3,800
  against the 2,400 of the estimate. This is listed as open.
* Only seed 1 was run.

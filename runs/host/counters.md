# Port counters in block RAM

The counter block of commit `aa13f22` already folded pending increments into
a RAM with a scanner, but Yosys mapped its 32 x 32 store to 16 LUT RAMs per
port, and the pending registers, their clear logic and a 32-bit fold adder
stayed in fabric. Eight ports took 8,896 logic cells.

We now keep the low bits of every counter in a free-running register (8 bits
for a pulse counter, 18 for a byte counter) and only the rest in the RAM,
together with the top low bit as it was at the last visit. A visit that
finds the top bit gone from 1 to 0 adds one carry to the upper bits. Nothing
is cleared per counter, so the per-counter decode and clear logic are gone,
and the fold adder shrinks to 24 bits. The RAM is a plain Verilog memory with
`ram_style = "block"` and `no_rw_check`. Yosys maps it to one DP16KD in the
36-bit configuration with no output register, so no instance and no second
simulation model are needed. The block RAM model of the replay ring was not
used, because it accepts only the output register on port B, which would add
a cycle to the host read.

Without `no_rw_check` Yosys kept read-old-data semantics and added 57
flip-flops and a bypass multiplexer. The design never uses a word read in the
cycle it is written: a host read of the counter being visited takes that
visit's value, and a scan of the counter the host has just visited is
dropped. The testbench turns such a word into X, so any use of it fails.

## Rules the design relies on

| Rule | Value | Why |
|---|---|---|
| Longest time between two visits of one counter | COUNTERS + 13 = 42 cycles | carry is seen only if the low part moves by less than half its range |
| Host reads in any 42 cycles | at most 12 | each host read delays the scanner by one slot |
| Pulse counter growth in 42 cycles | 126 at 3 a cycle, below 128 | 8 low bits |
| Byte counter growth in 42 cycles | 85,974 at 2,047 a cycle, below 131,072 | 18 low bits |

`host_regs` issues at most one counter read per register read, and a register
read takes more than 12 core cycles from one request to the next, so the
second rule holds with a wide margin. The host read latency is unchanged:
`host_value` is loaded one cycle after `counter_read`, valid in the cycle the
bridge takes it, and held until the next read.

## Area and timing

Each figure is one `port_counters` with `COUNTERS = 29`, synthesized alone
with `synth_ecp5 -nowidelut` and packed with `nextpnr-ecp5 --pack-only
--out-of-context`, as `tools/area_table.py` does. Before is `aa13f22`, after is
this change.

| | LUT4 | CCU2C | Logic cells | Flip-flops | LUT RAM (RAMW) | DP16KD |
|---|---|---|---|---|---|---|
| before, one port | 570 | 158 | 1,112 | 358 | 16 | 0 |
| after, one port | 306 | 151 | 734 | 317 | 0 | 1 |
| before, eight ports | 4,560 | 1,264 | 8,896 | 2,864 | 128 | 0 |
| after, eight ports | 2,448 | 1,208 | 5,872 | 2,536 | 0 | 8 |

`tools/area_table.py` still passes `COUNTERS = 24`. At that size the block
goes from 1,008 to 661 logic cells per port. Note that its committed table was
made on `21d93f8` and gives 855 cells per port, which does not match either
file.

Of the 734 cells, 272 are the carry chains of the low registers (one cell per
bit) and about 175 LUT4s are the multiplexer that picks the low bits of the
counter a host reads. Removing that multiplexer in a trial left 560 cells,
but the host needs those bits.

Timing comes from `make counters-ooc BUILD=build/h13`, which wraps the block in
registers (`tb/unit/host/counters_ooc_wrapper.v`) and places and routes it
with the flow of `replay-ooc` (static placer, seed 1).

| | Fmax | Logic cells | Flip-flops | DP16KD |
|---|---|---|---|---|
| before | 87.20 MHz | 1,094 | 471 | 0 |
| after | 101.34 MHz | 730 | 430 | 1 |

The worst path of the new block runs from `visit_index` through the low-bit
multiplexer and the carry into the 24-bit adder and the RAM write data:

```
Info: 3.16 ns logic, 6.71 ns routing
Info: Max frequency for clock 'clk': 101.34 MHz (PASS at 62.50 MHz)
```

## Tests

`make test-host-unit BUILD=build/h13` runs both images of `tb_host_bridge`,
the MDIO sweep and the new `tb_port_counters`. The bridge bench presets
counters of port 5 near 2^32 through hierarchical names, and its preset now
writes the low register and the RAM word separately.

`tb_port_counters` runs 200,000 cycles on one block. In phase 0 every pulse
counter gets 3 and both byte amounts 2,047 in every cycle, express included,
and the host reads in bursts at the limit of 12 in 42 cycles. The other
phases use random amounts and read rates, and a quarter of the reads aim at
the counter being scanned or visited. Every counter starts near 2^32 and
wraps. A read is checked two cycles after its request, as `host_regs` takes
it, against the model's counts in that time.

```
PASS tb_port_counters: 41369 reads, 12367 RAM collisions, 29 wraps, 200063 cycles
```

The bench was run on four broken copies of the block (seed 1):

| Fault | Result |
|---|---|
| carry taken on a rising top bit | `FAIL 1064000 counter 2 read 0xffff56e3, held 0xffff55e0 to 0xffff55e6` |
| collision rule removed | `FAIL 1080000 counter 2 read 0xxxxxxxe6, held 0xffff55e3 to 0xffff55e9` |
| host read of the visited counter not captured | `FAIL 3128000 counter 7 read 0xffffd2e3, held 0xffff27aa to 0xffff27b0` |
| 7 low bits for pulse counters | `FAIL 1752000 counter 4 read 0xffffbd59, held 0xffffbdd6 to 0xffffbddc` |

Each mutant was compiled from a copy in `build/h13/pc/bug` with the bench as
committed. The last one shows that the phase at full rate exercises the
width margin, since a missed carry costs exactly 0x80.

The two planted faults of `test-host-unit` in the fault table (P001 in
`mdio_master.v`, P004 in `host_regs.v`) are still caught with the new
bench in the stage, run with `tools/plant_faults.py run` on a table of those
two rows. `port_counters.v` has no row in the table.

`counters-ooc` was seen to fail on the old block, which has no DP16KD and
16 LUT RAMs (`counters-ooc: FAIL, DP16KD 0/` and `counters-ooc: FAIL, LUT RAM
16/`).

## Open points

The carry rule depends on the host read rate. `port_counters` has no check
of its own for it, and only `tb_port_counters` enforces the limit. The bench
runs 200,000 cycles in about two minutes of Icarus Verilog, so a longer run
is left out of CI. No gate-level simulation of the mapped DP16KD was run,
because no DP16KD simulation model with the 36-bit configuration is
available here. The area table in `runs/area/units.md` has not been
regenerated.

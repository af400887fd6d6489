# Area of the units against the estimates

`make area BUILD=build/h3` synthesizes every unit alone with the same
`synth_ecp5 -nowidelut` as the full flow, packs it out of context with
`nextpnr-ecp5 --pack-only --out-of-context`, and packs the full bridge
netlist of `make synth-bridge` for comparison. `tools/area_table.py` writes
the result to `units.md`. The run below is the RTL of commit `21d93f8`
(the same RTL as `a373b16`, the netlist of the bridge record) on a clean
clone. It took 340 s while a place and route run and other jobs shared the machine.

## Result

Three units are more than 1.5 times their LUT estimate. Block RAMs are within
it everywhere.

| Unit | Logic cells | Estimate | Ratio | DP16KD | Estimate | Ratio |
|---|---|---|---|---|---|---|
| 1, `shell_port_io` times 8 | 3,720 | 2,400 | 1.55 | 8 | 8 | 1.00 |
| 2, `mac_rx`, `tx_path` and `port_counters` times 8 | 28,584 | 17,600 | 1.62 | 0 | 16 | 0.00 |
| 3, `ingress_queues` times 8 | 6,032 | 8,800 | 0.69 | 48 | 32 | 1.50 |
| 2 and 3 together | 34,616 | 26,400 | 1.31 | 48 | 48 | 1.00 |
| 4, `replay_engine` times 8 | 23,944 | 9,600 | 2.49 | 72 | 64 | 1.12 |
| 7, `host_bridge` | 905 | 3,000 | 0.30 | 0 | 4 | 0.00 |

The replay engine is the real outlier. One port takes 2,993 logic cells
and 1,588 flip-flops against 1,200 LUTs in the estimate. Of its cells,
1,887 are LUT4s and 714 are the two halves of 357 carry cells, so about a
quarter of the unit is carry logic (compares, counters and pointers). The ring's block RAMs are 9 a port where
the estimate has 8.

Unit 2 is over because `tx_path` also holds the transmit merge, which the
estimate puts under unit 3, so the fair comparison is units 2 and 3
together, at 1.31. The counters of unit 2 sit in LUT RAM and flip-flops
(256 of the 855 cells of `port_counters` are carry halves), not in the two
block RAMs a port that the estimate allowed. The queues use 6 block RAMs a
port against 4.

Unit 1 is 1.55 times its estimate with the DDR stand-ins counted, about
1.53 without them (6 LUTs a port are stand-ins). The host bridge is far
below its estimate, because its statistics live in `port_counters`.

The units add up to 63,185 logic cells and 27,716 flip-flops, against
64,967 and 30,606 for the packed full image. The difference is the logic
outside the units: the bridge fabric's register slices, the receive FIFO
slice of each port, and the clock and reset logic.

## Checks

A unit module that is missing from the RTL is listed as not built, and any
other synthesis or pack failure stops the target. The first run failed that
way on the I/O unit, because an out-of-context pack has no pads for its DDR
cells:

```
ERROR: ODDRX1F 'u_rgmii_tx.u_txc.u_oddr' Q output must be connected only to a top level output
```

The unit now uses the stand-ins of `flow/ooc_io_stubs.v`, as the shell's
out-of-context timing runs do. A planted syntax error in a file given as
`crossbar` also stops the target, and no table is written:

```
python3 tools/area_table.py --build /tmp/h3_bad/area --rtl rtl/*/*.v /tmp/h3_bad/crossbar.v --lpf constraints/mbeya.lpf --out /tmp/h3_bad/units.md
area: FAIL: yosys failed (exit 1, log /tmp/h3_bad/area/shell_port_io-bridge/shell_port_io.synth.log):
  /tmp/h3_bad/crossbar.v:3: ERROR: syntax error, unexpected TOK_ENDMODULE, expecting ',' or ';' or '=' or '['
```

## Not covered

* The crossbar and the address table do not exist yet, so units 5 and 6
  have no figure and the switch image has no full total.
* Out of context, synthesis cannot optimize across a unit's boundary, and
  its unused outputs are kept. The full image may therefore be smaller per
  unit than the table shows.
* Logic cells are compared with LUTs, which counts every carry cell twice.
  The LUT4 column gives the count without carries.
* The replay engine of the switch image (`DROP_IN_RESYNC` set) was
  synthesized on its own and came out the same size as the bridge's.

## After the reductions

`units.md` now holds the run of `make area BUILD=build/p8` on a checkout of
commit `85cb722`, with both images synthesized. The switch rows are the
first figures of units 5 and 6.

| Unit | Logic cells at `21d93f8` | At `85cb722` | Estimate | Ratio now | What changed |
|---|---|---|---|---|---|
| 1 | 3,720 | 3,752 | 2,400 | 1.56 | nothing; the serializer's assertion is simulation only |
| 2 | 28,584 | 24,200 | 17,600 | 1.38 | one full-word CRC step and a one-byte tail step in the transmit MAC, one CRC register with a saved bulk copy, the lane mask in front of the receive MAC's single step (`runs/rx/area.md`, `runs/tx/area.md`); the counters in one DP16KD a port with free-running low bits (`runs/host/counters.md`) |
| 3 | 6,032 | 6,056 | 8,800 | 0.69 | flood copies added behind a parameter, switch only |
| 4 | 23,944 | 21,640 | 9,600 | 2.25 | a SECDED code that needs one 32-bit encoder and corrector, narrower and shared arithmetic, no packing register (`runs/replay/area.md`) |
| 5 (`crossbar`) | not built | 6,698 | 4,000 | 1.67 | the data multiplexers and output registers alone are about 3,900 LUT4 (`runs/xbar/record.md`) |
| 6 | not built | 2,575 | 3,200 | 0.80 | 24 DP16KD, two copies of each way for four lookup ports |
| 7 | 905 | 1,398 (switch) | 3,000 | 0.47 | table registers, express counters, VERSION |

The bridge packs to 57,775 logic cells (69%, was 64,967), and the switch to
70,429 (84%). The switch is above the working aim of about 75%. What stays
large, and why the function needs it: the replay engine keeps twelve
12-bit carry chains a class for its sequence window, ring pointers and
reservations, and an output FIFO with its input selection; the next saving
needs a shared ring read port and decoder in `replay_engine.v`, estimated at
250 cells a port. Unit 1 is 1.56 times its estimate, mostly the receive
packer and the async FIFO's Gray pointers, which were not reworked. The
crossbar's two planes of 8 by 8 multiplexers of 37 bits are what the
function needs; its estimate of 4,000 LUTs does not cover them with their
output registers. About 4,100 cells of the switch image belong to no unit
row: the result queues of `switch_fabric` and the eight address taps.

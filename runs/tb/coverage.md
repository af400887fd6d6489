# Line coverage of the two-card testbench

We measured the RTL line coverage of the two-card bench for the first time.
`make coverage` builds the bridge cards with Verilator's `--coverage-line` in
`build/coverage/`, runs the 33 cases of `test-tb` on that binary (the 18
`tb_*` cases and the 15 `model_*` cases), merges the per-case data with
`verilator_coverage` and counts the lines of `rtl/` only. The bench, the
endpoint models and the primitive models are left out.

The RTL is that of commit `e498e01`. The bench was taken from the working
tree at the same time, which held an uncommitted edit of `tb_top.sv` (the
state of `bring_up` kept per card). Only the bridge image was measured,
because the switch image does not elaborate yet.

## How a line is counted

Verilator places a line point on every procedural block and a branch point
on every arm of an `if`, `case` or `?:` inside one. A source line is reached
when a point that spans it, or that sits on it, has a non-zero count in at
least one case. The line of an `if` therefore counts as reached when only its
`else` is taken. Parameterized copies of a module (`tx_path__Pz3`,
`stream_slice__W24`) are merged into the module. `tools/coverage_summary.py`
makes this count from the merged data and fails unless it agrees, file by
file, with the lcov output of `verilator_coverage --write-info`.

Continuous assignments carry no points. The CRC and SECDED data paths and
most of the wiring are assignments, so this figure says nothing about them,
and four files have no points at all (`clock_reset.v`, `ddr_input.v`,
`ddr_output.v`, `llr_port.v`). They are listed by the summary and left out
of the total.

## Result

All 33 cases passed on the coverage build. The total is 1,550 of 1,735
lines, 89.3%, so the 90% target is missed by 12 lines and the summary prints
MISSED. The miss is to be listed with the known issues.

```
total: 1550 of 1735 rtl lines, 89.3% line coverage, target 90% MISSED (33 cases merged)
```

| Module | File | Lines | Reached | Line % |
|---|---|---:|---:|---:|
| bridge_fabric | fabric/bridge_fabric.v | 11 | 9 | 81.8 |
| stream_slice | fabric/stream_slice.v | 12 | 12 | 100.0 |
| host_bridge | host/host_bridge.v | 11 | 11 | 100.0 |
| host_byte_fifo | host/host_byte_fifo.v | 23 | 23 | 100.0 |
| host_packets | host/host_packets.v | 58 | 51 | 87.9 |
| host_regs | host/host_regs.v | 60 | 39 | 65.0 |
| mdio_master | host/mdio_master.v | 35 | 16 | 45.7 |
| usb_fifo_port | host/usb_fifo_port.v | 49 | 47 | 95.9 |
| crc32_step | mac/crc32_step.v | 15 | 3 | 20.0 |
| crc8_tag | mac/crc32_step.v | 19 | 0 | 0.0 |
| mac_rx | mac/mac_rx.v | 296 | 256 | 86.5 |
| port_counters | mac/port_counters.v | 53 | 52 | 98.1 |
| tx_path | mac/tx_path.v | 332 | 328 | 98.8 |
| ingress_queue | queue/ingress_queues.v | 68 | 59 | 86.8 |
| ingress_queues | queue/ingress_queues.v | 7 | 7 | 100.0 |
| replay_class | replay/replay_class.v | 222 | 213 | 95.9 |
| replay_engine | replay/replay_engine.v | 188 | 188 | 100.0 |
| secded72_dec | replay/secded72_dec.v | 32 | 10 | 31.2 |
| secded72_enc | replay/secded72_enc.v | 11 | 0 | 0.0 |
| async_fifo | shell/async_fifo.v | 43 | 43 | 100.0 |
| clock_alive | shell/clock_alive.v | 30 | 30 | 100.0 |
| reset_sync | shell/reset_sync.v | 5 | 5 | 100.0 |
| rgmii_rx | shell/rgmii_rx.v | 71 | 65 | 91.5 |
| rgmii_tx | shell/rgmii_tx.v | 47 | 46 | 97.9 |
| shell_port_io | shell/shell_port_io.v | 28 | 28 | 100.0 |
| mbeya_top | top/mbeya_top.v | 4 | 4 | 100.0 |
| reset_branch | top/reset_branch.v | 5 | 5 | 100.0 |

## Where the misses are

Of the 185 lines not reached, 72 are in functions that are called only in
`localparam` declarations: `taps` and `start_term` in `crc32_step.v`,
`crc_feed` in `mac_rx.v`, and `check_mask` and `hamming_position` in the two
SECDED files. They build the XOR masks while the design is elaborated, so no
simulation can reach them, yet Verilator still places points in them. The
summary prints the figure without them (93.2%, 1,550 of 1,663) beside the
total, for information only. The verdict stays on the full count.

| Module | Not reached | Why |
|---|---|---|
| crc8_tag, crc32_step | 31 of 34 | all in the mask functions above. The CRC itself is made of assignments. |
| secded72_enc, secded72_dec | 33 of 43 | all in the mask functions above |
| mdio_master | 19 of 35 | no case writes the MDIO command register (0x0020), so the shift engine never starts |
| host_regs | 21 of 60 | no case writes the MAC address or the reset request register (0x001C), and none reads back `PHY_RESET`, the MAC address, 0x001C, the MDIO registers, the per-port registers or a counter |
| bridge_fabric | 2 of 11 | the fabric never drops a head (`express_drop`, `bulk_drop`) |
| mac_rx | 40 of 296 | 8 lines in `crc_feed`. The rest are receive error paths that no flip reaches: a start inside an open mPacket, an SMD-S while a bulk frame is open, a bad control tag, malformed PAUSE fields, a control frame runt and data past the tagged length. |
| ingress_queue | 9 of 68 | 8 are the module's own assertion messages, which only run on an internal fault, and one is the undecided-word count |
| host_packets | 7 of 58 | no case sends a bad command byte, so the reject answer (0xEE) is never built |
| rgmii_rx | 6 of 71 | the wire model never asserts RX_ER or drops RX_DV inside a preamble or a frag count |
| replay_class | 9 of 222 | 5 are the resync drop of the switch image (`DROP_IN_RESYNC` and the `DROP` state). The others are an uncorrectable ECC word, the timeout run reset after a no-room period and the `default` arm. |

The rest are single lines: a NAK cut by an express frame and an express
frame stomped for running dry in `tx_path`, an RD# abort in
`usb_fifo_port`, a host read of a folded counter in `port_counters` and the
underrun counter in `rgmii_tx`.

The 12 lines that the target needs could come from the host side alone.
`mdio_master`, `host_regs` and `host_packets` hold 46 unreached lines that a
case with an MDIO access, a write and read-back of every register and one bad
command packet would aim at. Such a case has not been written.

## Run time

The coverage binary built in 57 s. The 33 cases run twelve at a time. We ran
the whole target twice from an empty set of case files and got the same
figures both times, in 5 min 1 s and 5 min 14 s of wall time, while other
jobs kept the machine's load average near 30 on its 15 cores. A case took
16 s to 226 s (`model_double_reset_refused` the longest), so the coverage
target allows 480 s a case against the 240 s of `test-tb`.

`verilator_coverage --annotate` writes annotated sources to
`build/coverage/annotated/`. Its own total (70.0%) includes the bench files
and is not the figure above.

## Checks seen to fail

Every check of the target was run once on a bad input.

| Bad input | What it printed | Result |
|---|---|---|
| an empty case file | `coverage_summary: FAIL empty.dat: empty` | exit 1 |
| a case file cut in the middle of a record | `coverage_summary: FAIL truncated.dat: last line is not terminated, the file looks truncated` | exit 1 |
| a case file cut at a line end (first 5,000 lines) | `coverage_summary: FAIL cut_at_line.dat: 4999 points, the merged data has 11670` | exit 1 |
| a merged file that does not exist | `coverage_summary: FAIL nosuch.dat: missing` | exit 1 |
| a record of the merged data with its `C` replaced | `coverage_summary: FAIL garbled.dat line 3 does not parse: ...` | exit 1 |
| lcov output made from one case instead of the merge | `coverage_summary: FAIL rtl/mac/tx_path.v: 328 of 332 lines here, 284 of 332 in one.info` and seven more files | exit 1 |
| lcov output with a `DA:1` line | `coverage_summary: FAIL short.info line 101 does not parse: 'DA:1'` | exit 1 |
| an `rtl/` folder that the data does not name | `coverage_summary: FAIL no line point of /tmp/h11_nortl in merged.dat` | exit 1 |
| an extra RTL file with an `always` block that was not built | `coverage_summary: FAIL rtl/extra/unbuilt.v has procedural code but no coverage point` | exit 1 |
| `make coverage COVERAGE_CASE_LIMIT=5` | `simulation ran past its 5 s wall-clock limit`, `no coverage data in tb_drift_ppm.coverage.dat`, then `coverage: 33 of 33 cases failed` | make exits 2 |

Note that `verilator_coverage --write` exits 0 when one of its inputs is
empty or truncated. It only fails on a missing file. The point count and the
header and line checks of the summary are what catch the other two.

## Not covered by this run

* Only line and branch points. Toggle and expression coverage were not
  measured.
* The switch image, which is not built.
* The elaboration-only functions are found by a pattern (every call sits on
  a `localparam` or `parameter` line). Its first version counted 60 lines,
  because the two `taps` functions of `crc32_step.v` share a name and one
  hid the other. After the fix its 72 lines match, line by line, the
  unreached function lines of the four files listed above. The pattern was
  not tried on other code.
* `tools/run_tb.py` without `--coverage` gives Verilator the same command
  line as before for the cards and the harness, and the simulation the same
  arguments. This was checked by capturing the build commands of the old and
  new script, and `make test-tb` on the changed script still gives
  `test-tb: 33 passed, 0 failed, 0 known misses` (5 min 45 s with its build).

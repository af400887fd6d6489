# Planted faults

`tools/plant_faults.py` plants one fault per row of `tests/planted_faults.csv`
in a copy of the checkout and runs the check named in the row on that copy.
A row passes when its check fails. `make test-planted` runs every active row,
eight at a time, and fails when a fault survives, when a check cannot be
judged, or when fewer than three rows are active or none of them is in the
constraints or flow settings. Each check is also run once on a clean copy,
and a check that fails there cannot judge its rows.

## Operators and pool

| File kind | Operators |
|---|---|
| Verilog | invert a condition, swap `==` and `!=`, constant to constant + 1 (modulo its width) or to 0, swap the operands of a comparison, negate the right side of a 1-bit non-blocking assignment, delete a reset assignment, `+ 1` to `+ 2` |
| LPF | move a pin to a free ball of the same bank, swap LVCMOS33 and LVCMOS25, drop a FREQUENCY line, lower a frequency by 20% |
| Flow settings | drop `--lpf`, change `--speed` (7 becomes 8), lower a `--freq` or a clock of a pre-pack script by 20% |

The draw picks a line at random among the lines where some operator applies,
then an operator, then a place on the line. A mutant that no longer
elaborates with Icarus (Verilog), `sh -n` or `py_compile` is kept in the table
as `no-build` and another line is drawn.

| Files | Check |
|---|---|
| `rtl/mac/mac_rx.v`, `rtl/mac/crc32_step.v`, `rtl/queue/*.v` | `test-rx-unit` |
| `rtl/mac/tx_path.v`, `rtl/mac/crc_tx_local.v` | `test-tx-unit` |
| `rtl/shell/*.v` | `test-shell-unit` |
| `rtl/host/*.v` | `test-host-unit` |
| `constraints/mbeya.lpf` | `test-pinplan` |
| `flow/shell_ooc_clocks.py`, `flow/floorplan.py` | `test-shell-crossings` |

`rtl/top/`, `rtl/fabric/` and `flow/pnr.sh` are left out, because their only
check is the two-card testbench or the release place and route, which take
far longer than the stage may. The draw prints them:

```
left out of the pool: rtl/fabric/bridge_fabric.v (10 lines with an operator, no fast check)
left out of the pool: rtl/top/llr_port.v (4 lines with an operator, no fast check)
left out of the pool: rtl/top/mbeya_top.v (7 lines with an operator, no fast check)
left out of the pool: flow/pnr.sh (2 lines with an operator, no fast check)
design pool: 924 lines
settings pool: 263 lines
```

## Draw

The seed was fixed at 1 before the draw, and the table was written before
any run of it:

```
python3 tools/plant_faults.py draw --count 6 --seed 1 --settings 2
```

The tool had been tried before on a throwaway table under `build/planted/`
with seed 999. The pool is read from the checkout, including files not yet
committed, so the same seed gives the same rows only on the same tree.

| Row | Line | Operator | Check |
|---|---|---|---|
| P001 | `rtl/host/mdio_master.v:48` | negate `reading <= read` | `test-host-unit` |
| P002 | `rtl/host/host_regs.v:152` | `counter_index < COUNTERS` to `COUNTERS < counter_index` | `test-host-unit` |
| P003 | `rtl/mac/tx_path.v:312` | preamble constant `24'h555555` to 0 | `test-tx-unit` |
| P004 | `rtl/host/host_regs.v:109` | negate `host_reset_request <= reg_wdata[1]` | `test-host-unit` |
| P005 | `constraints/mbeya.lpf:219` | `rgmii_txd[22]` to LVCMOS33 | `test-pinplan` |
| P006 | `constraints/mbeya.lpf:253` | `phy_reset_n[7]` to LVCMOS33 | `test-pinplan` |

## Run

`make test-planted` took 71 s of wall time and failed:

```
clean test-host-unit         FAILS (FAIL 719883000 MDC high and low at least 160 ns: got 0x00000010, expected 0x000000a0) in 43 s
clean test-pinplan           passes in 1 s
clean test-tx-unit           passes in 70 s
P001 FAILED rtl/host/mdio_master.v:48 negate-assignment | cannot judge: test-host-unit fails on the clean tree
P002 FAILED rtl/host/host_regs.v:152 swap-comparison | cannot judge: test-host-unit fails on the clean tree
P003 caught rtl/mac/tx_path.v:312 constant-zero | test-tx-unit: E           AssertionError: sizes (50 s)
P004 FAILED rtl/host/host_regs.v:109 negate-assignment | cannot judge: test-host-unit fails on the clean tree
P005 caught constraints/mbeya.lpf:219 change-io-type | test-pinplan: -IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS33; (0 s)
P006 caught constraints/mbeya.lpf:253 change-io-type | test-pinplan: -IOBUF PORT "phy_reset_n[7]" IO_TYPE=LVCMOS33; (0 s)
3 passed, 3 failed
```

Three rows are caught, two of them in the constraints. No fault survived.
The three host rows cannot be judged, because the host bridge unit
testbench fails on the clean bridge (the last MDC pulse of a frame is 16 ns
wide). That failure and the fix it needs are described with the host
testbench results. Run by hand against a copy of the bridge with that fix,
all three host faults were caught. The stage will judge them once the fix
lands, and no row was added in the meantime, because none survived.

The host testbench was written after this table was drawn, with the three
host rows known. Those rows therefore say less about that testbench than the
other rows say about theirs.

## The stage on bad rows

To see the stage fail on a fault that changes nothing, a scratch copy of the
table under `build/planted/noop/` got two hand-written rows next to P005.
P007 "moves" `usb_clk` to the ball it already has, and P008 names a line that
is not in the LPF. The draw never writes such rows, because it only keeps
mutants whose text differs. The rows were then marked with
`plant_faults.py mark`, and the run repeated.

| Row | First run | After marking |
|---|---|---|
| P005 | `caught ... -IOBUF PORT "rgmii_txd[22]" IO_TYPE=LVCMOS33;` | caught |
| P007 | `FAILED ... survived: test-pinplan passes with the fault` | `not run (equivalent)` |
| P008 | `FAILED ... cannot run: line gone from constraints/mbeya.lpf` | `not run (line-gone)` |
| stage | `1 passed, 2 failed`, exit 1 | `run: fewer than three active rows`, exit 1 |

`mark P008 active` was refused with `a row is never made active again`. The
build check of the draw was run once on three broken lines (a missing
semicolon and an undeclared name in `host_regs.v`, a stray comma in
`shell_ooc_clocks.py`), and each was reported as not building.

## Weaknesses

* The LPF rows are caught first by the diff of the committed LPF against the
  pin plan generator, so the diff hides the rule check. Run alone,
  `pinplan.py check` also reports both (`rgmii_txd[22] is LVCMOS33 in a
  LVCMOS25 bank`).
* `test-lint` lints both images; an earlier version of `mk/flow.mk` made it
  do nothing, which no row caught.
* Flow settings reach the pool only through the nine clock lines of
  `flow/shell_ooc_clocks.py`. The `--lpf` and `--speed` operators apply only
  to `flow/pnr.sh`, which is out of the pool, so no flow row of those kinds
  can be drawn until a CI stage runs that script.
* Equivalence is not decided by the tool. A surviving row has to be shown
  equivalent by hand before it is marked, and then another row is drawn.

## P002 retired

The per-port counters moved from the host register block into a block RAM
in each port, and the line that P002 mutated left `host_regs.v` with them.
P002 is marked `line-gone` and stays in the table as a record. The other
five rows were run again on the new tree and are caught.

## Pool after the switch units

The pool now also takes `rtl/replay/*.v` (`test-replay-unit`),
`rtl/mac/port_counters.v` (`test-host-unit`), `rtl/switch/crossbar*.v` and
`rtl/switch/switch_fabric.v` (`test-xbar-unit`) and
`rtl/switch/address_table.v` (`test-table-unit`); `rtl/mac/crc_tx_local.v`,
which no longer exists, left it. `rtl/switch/address_tap.v`, `rtl/top/` and
`flow/pnr.sh` stay out, because only the two-card testbench or the release
place and route checks them. Four rows were drawn with seed 2112 (1,811
design lines and 261 settings lines in the pool) and run on the tree that
became the next commit:

| Row | Fault | Check | First failing line |
|---|---|---|---|
| P007 | `rtl/host/mdio_master.v:58`, `mdc <= 1'b0` negated | `test-host-unit` | `FAIL mdio: ... MDIO changed 0.0 ns after MDC rose` |
| P008 | `rtl/mac/tx_path.v:233`, a constant of the default tag plus one | `test-tx-unit` | `AssertionError: control` |
| P009 | `rtl/replay/replay_class.v:524`, `c4_accept` inverted | `test-replay-unit` | the unit test ran past the row's 30 s limit, which the runner counts as failed |
| P010 | `constraints/mbeya.lpf:130`, a pin moved to a free ball | `test-pinplan` | the LPF differs from the pin plan generator |

`make test-planted` printed `9 passed, 0 failed`. None of the four rows fell
in the switch units, so no switch check has been seen to catch a drawn row
yet; their own planted faults are in `runs/xbar/checks.md` and
`runs/table/checks.md`. P009 is caught by a time-out, not by a failing
check, and a later draw should add a row there that the test fails outright.

## Processor-time limits and `select8`

`rtl/switch/select8.v` joined the pool with `test-xbar-unit`, whose
`select8-equiv` step proves the multiplexer's primitive netlist against its
behavioural form. No row was drawn for it, so it has no drawn row yet. The
simulations inside the stages now stop at a processor-time limit, and the
runner's own wall-clock limit for a check rose from 600 s to 1,800 s,
because CI runs this stage beside five others. At `415f1d3`, in a fresh
clone, the stage printed `9 passed, 0 failed` in 746 s, with the three host
rows taking 720 to 745 s each on the loaded machine. P009 is still caught
by the replay testbench's own time limit (`FAIL: time limit`).

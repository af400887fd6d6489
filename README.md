# mbeya-llr

Gateware for an eight-port gigabit fabric card on the LFE5U-85F (CABGA381,
speed grade 7). One Verilog source builds two images, chosen by the
top-level parameter `IMAGE`: a cut-through switch with a 4K-entry address
table (2), and a four-pair retry bridge (1). Every link runs our link-level
retry protocol: per-class sequence numbers, a replay ring with SECDED, ACK,
NAK and INIT frames, stomped tails, and IEEE 802.3 Clause 99 preemption of
bulk frames by express frames.

| Document | Contents |
|---|---|
| `doc/spec.rst` | the design: protocol, sizes, latency, replay engine, models, error rates, clocks and resets, pin and bank plan |
| `doc/interface.rst` | pins, internal streams, register map, where requests meet, test file formats |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `doc/test_plan.rst` | the two-card testbench cases and their status |

## Commands

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI stage in turn, then `stages: N passed, N failed` | CI (`.ci/run`) |
| `make model` | the Murphi models of the link protocol and the replay pipeline; needs rumur (`WITH_RUMUR=1 bash tools/install-deps.sh`) | outside CI |
| `make pnr-bridge SEED=n` | full place and route of the bridge image with the shell floorplan (`FLOORPLAN=0` leaves it out) | outside CI |
| `make coverage` | line coverage of `rtl/` by the two-card cases, per module and in total | outside CI |
| `make results` | every run record under `runs/` from committed files; install its tools first with `WITH_RESULTS=1 bash tools/install-deps.sh` | outside CI |

`.ci/run` installs what the checks use (`tools/install-deps.sh`) and runs
`make test`. On a fresh clone of commit `2e0932a` with an empty HOME the
16 stages passed in 1,034 s in all, 363 s of it synthesis and 231 s the
two-card cases. The tools are Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, Python 3 with pytest, and, for the models, rumur.

The CI stages are: the reference model and its tests (`test-refmodel`,
`test-model`), the unit testbenches of the shell, receive path, transmit
path, replay engine and host bridge, the pin plan against its generator,
the crossing check on a routed port, the planted faults, the hold verdict
of the run summary on a small design with and without a delayed clock
(`test-hold-check`), the testbench's own harness with its planted faults,
the two-card testbench against the reference checker (`test-tb`) and its
planted faults (`test-tb-plants`), Verilator lint of the bridge image, and
synthesis of the bridge image with a pack for the device (`test-synth`).

## Status

The figures below come from the RTL of commit `a373b16`, the last RTL
change. The two-card tests, the unit tests and synthesis ran through
`make test` on a copy of the tree with that RTL. Place and route ran on the
netlist of the same RTL with the committed LPF and floorplan.

| Item | Result | Run |
|---|---|---|
| Link protocol model | follows the resync rules of the RTL (gate in resync, rewind at the end of a resync, INIT never cut, ring given up on our own reset); 4 configurations pass (9.4 to 68.7 million states, 57 s to 241 s); 3 planted bugs and 7 rules as first written caught | `runs/model/link.md` |
| Replay pipeline model | passes with the registered admission and table writes (1.73 million states, 242 s); 2 planted bugs caught, the late replay with one-word frames | `runs/model/replay_pipe.md` |
| Reference model and checker | 10 port-pair stimuli pass their rules; 14 bad traces rejected, each with its expected rule; 229 model tests pass | `make test-refmodel`, `make test-model` |
| Two-card testbench, bridge | all 33 cases pass, the 18 directed and review cases and the 15 model counterexample cases (`test-tb: 33 passed, 0 failed, 0 known misses`) | `make test-tb`, `runs/tb/cards.md` |
| Testbench checks seen to fail | 10 of 10 harness plants and 8 of 8 card plants caught, each by its own assertion | `test-tb-harness`, `test-tb-plants`, `runs/tb/checks.md` |
| Worst port-to-port latency, bridge | 572.6 ns, over all 800 frames of `tb_drift_ppm` (cards and endpoints at different ppm, no PAUSE, replay or reset); 542.0 ns in `tb_line_rate_short` and `tb_s1_idle_acks` | `make test-tb` at `a373b16`, `runs/bridge/record.md` |
| Unit testbenches | shell, receive path, transmit path, replay engine, host bridge pass | `make test` |
| Planted faults | 5 active rows caught, 1 retired with its line | `make test-planted`, `runs/planted/record.md` |
| Synthesis, bridge | 64,967 of 83,640 TRELLIS_COMB (78%), 30,606 flip-flops, 128 of 208 DP16KD, 12 global clocks, no multiplier | `make synth-bridge` at `a373b16` |
| Place and route, bridge | every clock met on seed 1 (the default seed) and seed 4: `core_clk` 63.44 and 66.00 MHz against 62.5; seeds 2 and 3 miss `core_clk` (61.63 and 56.94 MHz) on routing-dominated paths; every receive clock (145.56 MHz or more) and `tx_clk` (166.25 MHz or more) met on all four; no hold violation reported; bitstream packed on seeds 1 and 4. The RTL of `1757ebf`, without the ring give-up, met every clock on all four seeds (`core_clk` 64.60 to 67.61 MHz) | `runs/bridge/record.md` at `a373b16` |
| Crossings, bridge | 94 crossings within their bounds on every seed, including the related `core_clk` and `tx_clk` paths (worst 6.27 ns against 8 ns) | `runs/bridge/crossings-seed*.txt` at `a373b16` |

The bridge image passes every two-card case in CI and meets every clock
after place and route on the default seed and one other of four. The switch image is not built, and
the release runs (full-length rates, coverage, netlist smoke test,
four-state run) have not been made.

## Known issues

| Item | Reason |
|---|---|
| Switch image not built | the crossbar, the address table and their tests come after the bridge; `IMAGE=2` does not elaborate |
| Switch latency budget 608 ns against the 600 ns limit | the specification's Latency section; not yet addressed |
| Bridge latency margin 27.4 ns | 572.6 ns against 600 ns; the replay engine's registered admission fit costs 16 ns, and any further cycle on the cut-through path leaves 11.4 ns |
| Bridge uses 77% of the device's logic cells, against about 58% in the requirements' estimate | the replay engine is about 3,100 cells a port (its estimate is 1,200), the SECDED encoders and decoders alone 544 LUTs a port, and the CRC logic of the receive and transmit MACs about 1,700 a port; no area work has been done, and the switch image will not fit without it |
| `core_clk` missed on seeds 2 and 3 | 61.63 and 56.94 MHz against 62.5 on paths of three logic levels and 13 to 15 ns of routing; seeds 1 and 4 meet it with 0.9 and 3.5 MHz to spare. The netlist before the ring give-up met all four seeds, with its worst path from a replay ring block RAM output (its output register unused) into the SECDED syndrome register. No floorplan for units 2 to 4 yet |
| Floorplan covers the shell only | the core regions of the plan (units 2 to 4 of each side in its half of the block RAM rows) are not constrained; the placer finds its own placement |
| Static placer not used | it left 16 of 56 block RAMs overlapping on an earlier version of this design, so the runs use the analytic placer |
| Hold between `core_clk` and `tx_clk` not analysed | nextpnr treats the two PLL outputs as unrelated clocks; its hold analysis covers every clock alone and found no violation |
| Requeue after a stall stomp (switch) not built | in the switch image a bulk frame stalled behind a long express burst of its input must be stomped and queued again while another bulk frame waits; the bridge cannot meet this case, and no test exists |
| Short resumed fragment offsets not measured | `tb_r1_short_resume` passes, but its offsets from 0 to 120 bytes come from replay backlog, and whether every offset occurs is not measured |
| Line coverage 89.3% against 90% | `make coverage` (RTL of `e498e01`): 1,550 of 1,735 lines of `rtl/` reached by the 33 two-card cases; 72 of the unreached lines sit in functions that only compute parameters (CRC and SECDED masks), and most of the rest in the MDIO engine and host registers that no case exercises (`runs/tb/coverage.md`); continuous assignments carry no points, and toggle and expression coverage were not measured |
| Full-length rate runs, netlist smoke test, four-state run | not run yet; the bench does not run under Icarus, so the four-state run needs a bench of its own |
| Link model limits | sequence space modulo 4 in three of four configurations; no single run combines both classes, data both ways and resets; timers fire only on empty wires; the model has no class FIFO and takes an INIT and its rewind in one step, so the rule that stale queued heads are dropped holds by construction and is not checked; a port in resync may number and drop more frames than the card does; the cut NAK is tracked by one flag per port; the flow run leaves 59 s of the five-minute limit |
| Replay pipeline model limits | leaves out the receive side, resync, renumbering, ECC and word packing; the clean run leaves 58 s of the five-minute limit, and the late-replay plant is caught only with one-word frames, because with two-word frames its liveness search runs past the limit |
| Epoch after a second reset with `lost` set | in `model_epoch_repeated_causes` and `model_resync_sends_no_data` the epoch rises from 2 to 3 on a second core reset, while the Resync section says a reset in resync raises it only before `lost` is set; a core reset also clears `lost`, and the specification does not say which wins |
| First INIT after a core reset | when the reset also stops the peer's receive clock, the first INIT is always lost and the exchange waits one INIT period (16 us) |
| Counters around the resync gate | the replay counter also counts heads that the gate then drops unsent |
| Replayed copy of a cut frame | its tag carries the length really written to the ring, which differs from the first copy's tag (for example 85 then 84 bytes); the specification allows it, but it was not examined further |
| Checker bounds | the loss allowed per reset is the memory size of the reset port, not what was really unacked; the repeat bound counts offered frames when the source endpoint is on the reset card; data sent before a renumbering whose acks were already 0 cannot be placed in time; of two INITs with `lost` before the answer only the first is needed |
| Rule checks the checker cannot see | the NAK half of "no data frame starts while a NAK or INIT is asked for" and a cut caused by a data frame that became ready after the control frame started are not visible in the trace |
| Bench checks not seen to fail | `link_up` on the cards (a run whose links never come up simulates 3 ms) and `reset_hook` (fires only in a build that no target makes) |
| Verilator shares task frames | two calls of one automatic task alive at once share its locals, and its arguments too when it forks; the reset task and `bring_up` avoid both, and the register access tasks called side by side have neither; tasks inside the endpoint and host models were not reviewed for it |
| Error-rate table at 1e-12 and 1e-9 | each point simulates 8,000 to 20,000 frames, so no bit flips at all at those rates; the table says so |
| A reconfigured card may repeat epoch 1 to a peer that saw no clock stop | the epoch register has no reset value to carry over a reconfiguration; not handled |
| mCRC value not read from the standard | IEEE 802.3 Clause 99's text was not available here; the XOR value follows the interface document and agrees with public implementations |
| Host bridge not timed alone | it reaches 168 MHz or more in the full runs, against 60 MHz; no out-of-context run was made |
| Crossing test depends on Yosys naming | `tools/test_check_crossings.py` picks its planted endpoint by the name `write_gray_meta`, which a change of hierarchy can move |

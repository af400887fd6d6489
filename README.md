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
| `doc/spec.rst` | the design: protocol, sizes, latency, replay engine, crossbar, address table, switch path, models, error rates, clocks and resets, pin and bank plan |
| `doc/interface.rst` | pins, internal streams, register map, where requests meet, test file formats |
| `doc/design_review.rst` | the faults found in the plan, their fixes and the tests that cover them |
| `doc/test_plan.rst` | the two-card testbench cases and their status |

## Commands

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI stage, the syntheses and the switch's two-card cases in the background beside the others, then `stages: N passed, N failed` | CI (`.ci/run`) |
| `make model` | the Murphi models of the link protocol and the replay pipeline; needs rumur (`WITH_RUMUR=1 bash tools/install-deps.sh`) | outside CI |
| `make pnr-bridge SEED=n`, `make pnr-switch SEED=n` | full place and route of an image with the shell floorplan (`FLOORPLAN=0` leaves it out, `CORE_REGIONS=1` adds the core regions) | outside CI |
| `make area` | every unit synthesized and packed alone, against the requirements' estimates (`runs/area/units.md`) | outside CI |
| `make rates` | full-length rate runs on the two-card testbench (`runs/rates/record.md`) | outside CI |
| `make coverage` | line coverage of `rtl/` by the two-card cases, per module and in total | outside CI |
| `make results` | every run record under `runs/` from committed files; install its tools first with `WITH_RESULTS=1 bash tools/install-deps.sh` | outside CI |

`.ci/run` installs what the checks use (`tools/install-deps.sh`) and runs
`make test`. The tools are Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, Python 3 with pytest, and, for the models, rumur. On a fresh clone of commit
`56b4e72` with an empty HOME the 21 stages passed in 1,137 s in all, while
five place and route runs shared the machine. The two syntheses (434 s and
510 s) and the switch's two-card cases (376 s) ran in the background; of the
others, the bridge's two-card cases took 323 s, the host unit 173 s and the
planted faults 162 s.

The CI stages are: the reference model and its tests (`test-refmodel`,
`test-model`), the unit testbenches of the shell, receive path, transmit
path, replay engine, host bridge, crossbar and address table, the pin plan
against its generator, the crossing check on a routed port, the planted
faults, the hold verdict of the run summary on a small design with and
without a delayed clock (`test-hold-check`), the hold check between PLL
clocks on a small design (`test-hold-pll`), the testbench's own harness with
its planted faults, the two-card testbench of the bridge against the
reference checker (`test-tb`) and its planted faults (`test-tb-plants`),
the switch's two-card cases (`test-tb-switch`), Verilator lint of both
images, and synthesis of both images with a pack for the device
(`test-synth`, `test-synth-switch`).

## Status

The figures below come from the RTL of commit `f9c2a80` for the bridge's
place and route and of commit `cf72ec9` for the two-card runs of both
images, each run on a copy of that tree. The later commit changed the
bridge's receive and transmit MACs only by ports that the bridge leaves
unused, and its two-card cases gave the same result on both. Each row names
its run.

### Bridge image

| Item | Result | Run |
|---|---|---|
| Two-card testbench | all 35 cases pass, 0 known misses; 13 of 13 card plants and 10 of 10 harness plants caught | `make test-tb test-tb-plants test-tb-harness` at `f9c2a80` and `cf72ec9`, `runs/tb/cards.md`, `runs/tb/checks.md` |
| Port-to-port latency | 405.0 ns worst at an idle output in `tb_drift_ppm`, 526.0 ns worst at an idle output over all 35 cases; 556.4 ns over every frame including those that waited behind another frame | `make test-tb` at `f9c2a80`, `runs/bridge/record.md` |
| Full-length rates | every port at 100.00% of the line with no loss (2,000 frames a port, 64 to 1,522 bytes, 10% express, a permutation); the run with bit errors at 1e-6 delivered every frame once but failed on bench assertions (see known issues) | `make rates` at `beab6a9`, `runs/rates/record.md` |
| Synthesis | 57,775 of 83,640 TRELLIS_COMB (69%), 27,986 flip-flops, 136 of 208 DP16KD, 12 global clocks, no multiplier | `make pnr-bridge` at `f9c2a80` |
| Place and route | at `f9c2a80` every clock met on all four seeds: `core_clk` 64.36, 65.80, 64.27 and 66.92 MHz against 62.5; `tx_clk` 147.47 MHz or more against 125; every receive clock 147.45 MHz or more; `usb_clk` 172.38 MHz or more against 60; bitstream packed on every seed. At `cf72ec9` (78 more cells from the switch's MAC changes) seeds 1, 3 and 4 met every clock and hold (`core_clk` 64.96, 68.59, 62.92 MHz) and seed 2 had not finished routing | `runs/bridge/record.md` |
| Hold | no violation reported by nextpnr within any clock on any seed; between `core_clk` and `tx_clk` all 706 paths met on every seed (worst 0.62 ns), the 288 serializer LUT RAM write paths declared false by the serializer's overlap assertion | `runs/bridge/crossings-seed*.txt` at `f9c2a80` |
| Crossings | 94 crossings within their bounds on every seed | `runs/bridge/crossings-seed*.txt` at `f9c2a80` |

### Switch image

| Item | Result | Run |
|---|---|---|
| Two-card testbench | 11 of 15 cases pass, 4 known misses with their reasons in `mk/tb.mk` and below | `make test-tb-switch` at `cf72ec9`, `runs/tb/switch.md` |
| Port-to-port latency | 558.0 ns worst at an idle output (`tb_sw_basic`, and `tb_sw_r7_lookup_contention` with all eight inputs at the table in one cycle), against 600 ns; no switch case has drifting clocks yet | `make test-tb-switch` at `cf72ec9` |
| Latency budget | 512 ns with no control frame in progress and 576 ns with one being cut, 24 ns short of the 32 ns of margin that we require on paper | *Switch cut-through path* in `doc/spec.rst`, design review S1 to S7 |
| Full-length rates | a switch card linked to a bridge card: every port at 100.00% of the line with no loss; the run with bit errors at 1e-6 failed on bench assertions | `make rates RATES_IMAGE=switch` at `85cb722`, `runs/rates/record.md` |
| Synthesis | 70,429 of 83,640 TRELLIS_COMB (84%), 32,822 flip-flops, 168 of 208 DP16KD | `make pack-switch` at `85cb722` |
| Place and route | not finished: seed 1 at `aa13f22` estimated `core_clk` at 43.69 MHz after placement and router2 did not converge (overuse rising after about 80 minutes); seed 1 at `cf72ec9` found no legal place for a flip-flop in the shell's left strip; seed 2 at `cf72ec9` was still running when this was written | `runs/switch/record.md` |

### Both images

| Item | Result | Run |
|---|---|---|
| Link protocol model | follows the resync and epoch rules, including configuration and a second core reset with `lost` set, and the switch's stall-stomp requeue; 6 configurations pass and 14 planted bugs and old rules are caught, with a time limit of 900 s under load | `runs/model/link.md` |
| Replay pipeline model | a safety run with two-word frames (1.73 million states, 31 s) and a liveness run with one-word frames (35 s); 3 planted bugs caught | `runs/model/replay_pipe.md` |
| Reference model and checker | 10 port-pair stimuli pass their rules; 22 bad traces rejected, each by its own rule; 247 model tests pass | `make test-refmodel`, `make test-model`, `runs/refmodel/checker.md` |
| Unit testbenches | shell, receive path, transmit path, replay engine, host bridge with the counters, crossbar, address table pass, each with its planted faults | `make test` |
| Units alone out of context, a third above their clocks | replay engine 110.9 to 115.6 MHz (four seeds), receive MAC 120.7 to 126.4, transmit path with the replay engine 86.5 to 99.5, counters 101.3, host bridge `core_clk` 131.4 to 137.6 and `host_clk` 182.0 to 202.6 (two seeds), address table 100.2 to 106.9 alone and 81.4 to 87.0 beside the crossbar, crossbar 83.7 to 86.0 (three seeds); target 83.33 MHz. Each figure is from the commit its record names; the receive MAC, transmit path and crossbar were not run again after the early cut (`cf72ec9`), and the shell units were timed alone only at their own clocks (`runs/shell/ooc.md`) | `runs/replay/ooc.md`, `runs/rx/ooc.md`, `runs/tx/ooc.md`, `runs/host/counters.md`, `runs/host/ooc.md`, `runs/table/ooc.md`, `runs/xbar/record.md` |
| Area by unit | `runs/area/units.md` | `make area` |
| Planted faults | 9 active rows caught, 1 retired with its line; the pool now takes the replay engine, the counters, the crossbar and the address table, and four rows were drawn into it | `make test-planted` at `cf72ec9`, `runs/planted/record.md` |

The bridge image meets every clock and hold on all four seeds and passes
every two-card case. The switch image is built, lints, packs and passes 11
of its 15 two-card cases at 558 ns or less; it loses flood copies behind a
busy output, has no stall stomp, and has not been placed and routed to the
end.

## Known issues

| Item | Reason |
|---|---|
| Switch latency margin | 558.0 ns measured, 42 ns under the limit, but the paper budget (576 ns with a control frame being cut) leaves 24 ns, not the 32 ns we require; no switch case runs with drifting clocks, which cost the bridge 7 ns at an idle output; a result that reaches its queue in the cycle after a pop goes through the block RAM and raises no `frame_coming` pulse |
| Switch flood copies lost behind a busy output | a flood frame is read once for all the outputs that take it, at the pace of the slowest, and a replay engine takes words only while its 8-word transmit FIFO has room; a copy held back by a paused or busy output runs dry at the others and is stomped with no good copy to follow (`tb_sw_flood_busy`, `tb_sw_r5_paused_broadcast`) |
| Acked frame replayed after a long express burst | the replay timer runs for a bulk frame held back by express traffic, and its rewind sends that frame again after the peer acked it (`tb_sw_bulk_starved`; the same may happen in the bridge under a long enough express burst, and no bridge case covers it) |
| Stall stomp and requeue not built | the rule is in the specification and the link model (`requeue` run), but not in the RTL; `tb_sw_r6_stall_waiting` holds its output for 123 us |
| Disabled port still receives | `PORT_CTRL` bit 0 blocks only the port's output; found by reading the RTL, no case shows it |
| Switch area 84% | 70,429 logic cells against the working aim of about 75%: the crossbar is about 7,900 cells against its estimate of 4,000 (the data multiplexers and output registers alone are about 3,900 LUT4), the replay engine about 2,690 a port against 1,200, unit 2 about 1.6 times its estimate (`runs/area/units.md`) |
| Switch not placed and routed | seed 1 at `aa13f22` estimated 43.69 MHz for `core_clk` after placement and router2 did not converge; seed 1 at `cf72ec9` failed to legalize a flip-flop in the shell's left strip (`runs/switch/record.md`) |
| Replay engine area | 2,686 cells a port alone against 1,200; most of what is left is twelve 12-bit carry chains a class and the output FIFO, and the next savings need a shared ring read port and decoder (`runs/replay/area.md`) |
| `core_clk` margin of the bridge | 1.8 to 4.4 MHz on four seeds at `f9c2a80`, 0.4 to 6.1 MHz on three seeds at `cf72ec9`; the worst paths are 80% routing, and on seed 2 at `cf72ec9` router2 had not converged after 40 minutes |
| Crossbar timing alone | 83.69 to 86.04 MHz on three seeds with the table stand-in; next to the real table seed 3 reaches 81.4 MHz on a path inside the crossbar |
| Floorplan covers the shell only | the core regions (`CORE_REGIONS=1`) gave no gain beyond the seed spread on two seeds, so they are off |
| Static placer not used | it left 16 of 56 block RAMs overlapping on an earlier version of this design, so the runs use the analytic placer |
| Link model run time | under a load of 15 to 55 the flow configuration took 554 s and the time limit of `make model` was raised to 900 s for these runs; at the default 300 s it passed every configuration but flow, which ran out of time. Unloaded, flow took 241 s in the previous record |
| Link model limits | sequence space modulo 4 in most configurations; the configure run is bulk-only and one way, the requeue run bulk-only with one fault, and the requeue is one atomic step; timers fire only on empty wires; the class FIFO is not modelled; the E2 plant is caught only by the model's epoch-lag bound of 2 |
| Replay pipeline model limits | leaves out the receive side, resync, renumbering, ECC and word packing; liveness is proved with one-word frames only |
| Line coverage 89.3% against 90% | `make coverage` (RTL of `e498e01`), bridge cases only; not measured again |
| Rate runs with bit errors fail | at 1e-6 every frame was delivered once and in order, but a frame waiting behind a zero-quanta PAUSE took 726 ns (the limit's definition excuses only a short control frame), and a card underran twice in 81 cases where the upstream card cut a bulk frame for its own NAK; the two-switch topology, the cross-input case and drifting clocks are not in the rate runs, and the deepest ingress queue is not measured (the bench has no monitor) |
| Netlist smoke test, four-state run | not made; the bench does not run under Icarus, so the four-state run needs a bench of its own |
| First INIT after a core reset | when the reset also stops the peer's receive clock, the first INIT is always lost and the exchange waits one INIT period (16 us) |
| Reconfiguration in the testbench | the bench models it by resetting every domain and forcing the epoch and `lost` registers to zero; block RAM contents are not cleared and pins are not floated |
| Replayed copy of a cut frame | its tag carries the length really written to the ring, which differs from the first copy's tag; allowed by the specification, not examined further |
| Checker limits | a switch stimulus with resets or stopped clocks is refused, because the trace cannot show what a switch dropped for a port in resync; a stomp behind a switch card is matched on any output; learning that turns a flood into unicast, a full set and a station move cannot be checked yet |
| Rule checks the checker cannot see | the NAK half of "no data frame starts while a NAK or INIT is asked for" and a cut caused by a data frame that became ready after the control frame started |
| Table lookups of one input two cycles apart | the address table needs it, and the address tap could issue an express and a bulk lookup a cycle apart; no legal stream does this (design review S6), and the table asserts it in simulation |
| Counters read rate | the block RAM counters need at most 12 host reads in any 42 cycles a port; the host bridge cannot go faster, but no RTL check enforces it |
| Error-rate table at 1e-12 and 1e-9 | each point simulates 8,000 to 20,000 frames, so no bit flips at all at those rates; the table says so |
| mCRC value not read from the standard | IEEE 802.3 Clause 99's text was not available here; the XOR value follows the interface document and agrees with public implementations |
| Crossing test depends on Yosys naming | `tools/test_check_crossings.py` picks its planted endpoint by the name `write_gray_meta`, which a change of hierarchy can move |
| Repeated code | beyond port lists and instances, the register-slice chains of `rtl/switch/crossbar.v` and `rtl/fabric/bridge_fabric.v`, the planted-fault scripts of the unit testbenches (`tb/unit/table/planted.sh`, `tb/unit/rx/planted.sh`), and the PLL set-up of the small hold design `tests/cases/hold_pll.v` and `rtl/shell/clock_reset.v` repeat each other; not merged |
| Hold check model | one speed-grade model with no jitter, zero delay on the global clock nets and no LUT RAM write-to-read arc; setup from a LUT RAM write to its `tx_clk` reader is not timed by any tool |

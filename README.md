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
| `make test` | every CI stage, six at a time with the longest first (`STAGE_LANES`), each stage's log printed when it ends, then `stages: N passed, N failed` | CI (`.ci/run`) |
| `make model` | the Murphi models of the link protocol and the replay pipeline; needs rumur (`WITH_RUMUR=1 bash tools/install-deps.sh`) | outside CI |
| `make pnr-bridge SEED=n`, `make pnr-switch SEED=n` | full place and route of an image with its own settings: both with router1, the bridge with the analytic placer, the switch with the static placer, the block RAM plan and the core regions (`PLACER`, `ROUTER`, `BRAM_PLAN`, `CORE_REGIONS`, `CORE_GAP`, `CROSSBAR_SPLIT`, `FLOORPLAN=0` and `HEATMAP=1` change them, `runs/switch/record.md`) | outside CI |
| `make place-bridge SEED=n`, `make place-switch SEED=n` | placement alone with the static placer and the shell floorplan, and the longest paths by unit from nextpnr's estimated delays (`tools/placed_paths.py`) | outside CI |
| `make area` | every unit synthesized and packed alone, against the requirements' estimates (`runs/area/units.md`) | outside CI |
| `make rates` | full-length rate runs on the two-card testbench (`runs/rates/record.md`) | outside CI |
| `make coverage` | line coverage of `rtl/` by the two-card cases, per module and in total | outside CI |
| `make results` | every run record under `runs/` from committed files; install its tools first with `WITH_RESULTS=1 bash tools/install-deps.sh` | outside CI |

`.ci/run` installs what the checks use (`tools/install-deps.sh`) and runs
`make test`. The tools are Yosys, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, Python 3 with pytest, and, for the models, rumur. `make test` runs
the stages six at a time, the longest first, and the simulations inside them
under processor-time limits. On a fresh clone of commit `0e9acb5` with an
empty HOME, `.ci/run` passed all 25 stages in 1,593 s from its start to its
end, installation included, on an otherwise idle machine, which is over the
20 minutes that we aim at. The longest stages were the switch's two-card
cases (1,527 s), the bridge's (1,523 s) and the switch's synthesis and pack
(1,234 s). The two cases added since the run at `7957392` (1,263 s) take
42 s and 34 s of wall time, and the bench's other cases took 13% more wall
time in all, which we did not trace.

The CI stages are: the reference model and its tests (`test-refmodel`,
`test-model`), the unit testbenches of the shell, receive path, transmit
path, replay engine, host bridge, crossbar and address table, the pin plan
against its generator, the crossing check on a routed port, the sweep of
the transmit side from a table result to the TX pin (`test-latency-unit`),
the routed I/O check on ports 0 and 4 and the USB FIFO pins with its planted
faults (`test-io-timing`), the bridge fabric's unit testbench
(`test-fabric-unit`), the proof of the replay engine's registered transmit
gate (`replay-gate-proof`), the planted faults, the hold verdict of the run summary on a small design with and
without a delayed clock (`test-hold-check`), the hold check between PLL
clocks on a small design (`test-hold-pll`), the testbench's own harness with
its planted faults, the two-card testbench of the bridge against the
reference checker (`test-tb`) and its planted faults (`test-tb-plants`),
the switch's two-card cases (`test-tb-switch`), Verilator lint of both
images, and synthesis of both images with a pack for the device
(`test-synth`, `test-synth-switch`).

## Status

The figures below come from the RTL of commit `99e994a` (the netlist of the
place and route runs), with the tests run in a fresh clone of `0e9acb5` by
`.ci/run` (the same RTL, with the new cases, planted faults and records),
unless a row names another commit. Each row names
its run. No ECO, patch or metal change script exists, so none is kept.

### Bridge image

| Item | Result | Run |
|---|---|---|
| Two-card testbench | all 48 cases pass, no RTL assertion fired, among them the link-reset cases `tb_l1_flush_arrival`, `tb_l1_flush_held`, `tb_l2_reset_acks`, `tb_l6_nak_first`, `tb_reset_replay_header`, the bulk replay beside a dropped express replay `tb_replay_bulk_beside_drop` and the counter, PAUSE address and false-carrier cases; 15 of 15 card plants and 13 of 13 harness plants caught | `.ci/run` at `0e9acb5`, cases in `doc/test_plan.rst` |
| Port-to-port latency | 408.3 ns worst at an idle output in `tb_drift_ppm`, 526.0 ns worst at an idle output over all 48 cases; 556.5 ns over every frame of `tb_drift_ppm` including those that waited behind another frame | `.ci/run` at `0e9acb5` |
| Full-length rates | every port at 100.00% of the line with no loss (2,000 frames a port, 64 to 1,522 bytes, 10% express, a permutation); with bit errors at 1e-6 every frame delivered once and every corrupted one replayed (202 flips, 199 rewinds), worst latency not excused 446.0 ns; deepest bulk queue 381 words clean and 1,207 of 1,536 with errors; not run again since | `make rates` at `53548f8`, `runs/rates/record.md` |
| Synthesis | 53,213 of 83,640 TRELLIS_COMB (63.6%), 27,479 flip-flops, 136 of 208 DP16KD, 12 global clocks, no multiplier | `.ci/run` at `0e9acb5` (`test-synth`) |
| Place and route | all four seeds meet every clock and pack a bitstream: `core_clk` 76.98, 73.62, 77.05 and 73.39 MHz against 62.5, `tx_clk` 171.06 MHz or more against 125, every receive clock 184.43 MHz or more, `usb_clk` 116.89 MHz or more against 60; router1, which on the placements of `8ea88d2` gave 9 to 14 MHz more than router2, where seed 1 did not converge and seed 4 missed `core_clk` at 61.23 MHz | `make pnr-bridge SEED=n` at `99e994a`, `runs/bridge/record.md`, `runs/bridge/pnr-seed*.md`, `runs/bridge/placement.png` |
| Hold | no violation reported by nextpnr within any clock on any seed; between `core_clk` and `tx_clk` all 706 paths met on every seed (least slack 0.62 ns), the serializer LUT RAM write paths declared false by the serializer's overlap assertion | `runs/bridge/crossings-seed*.txt` at `99e994a` |
| Crossings | 98 crossings within their bounds on every seed, the two host FIFO stores among them (worst store path 3.68 ns against 16.0 and 16.67 ns) | `runs/bridge/crossings-seed*.txt` at `99e994a` |
| I/O registers and clocks | on every seed all 101 budgeted pins have their register in their own I/O cell (IDDRX1F, ODDRX1F, or the USB pins' input, output and float registers) and their clock through a DCC with no general routing | `tools/check_io_timing.py` after each run at `99e994a` |

### Switch image

| Item | Result | Run |
|---|---|---|
| Two-card testbench | all 26 cases pass, 0 known misses, no RTL assertion fired, among them `tb_sw_flood_rewind`, `tb_sw_flood_timeout`, `tb_sw_queue_full_refusal`, `tb_sw_l4_stale_replay`, `tb_sw_reset_replay_header` and `tb_sw_replay_bulk_beside_drop`; learning, station moves, a full set and drifting clocks are judged; `tb_sw_r6_stall_waiting` passes with one stall stomp and its good copy delivered, though the waiting frame is not served sooner (known issues); the planted swap of `tb_sw_r9_order` is caught | `.ci/run` at `0e9acb5`, `runs/tb/switch.md` (cases at `53548f8`) |
| Port-to-port latency | 558.0 ns worst at an idle output (`tb_sw_basic`, `tb_sw_learning`, and `tb_sw_r7_lookup_contention` with all eight inputs at the table within four cycles and standalone ACKs being cut), 557.0 ns and 554.9 ns with drifting clocks (`tb_sw_drift`, `tb_sw_drift_preempt`), against 600 ns | `.ci/run` at `0e9acb5` |
| Latency budget | 504 ns at an idle output and 568 ns with a standalone ACK or NAK being cut, with all eight inputs at the table: 32 ns inside the limit, before the delays of the device's I/O cells and clock networks | *Switch cut-through path* in `doc/spec.rst`, `make test-latency-unit` |
| Full-length rates | a switch card linked to a bridge card: every port at 100.00% of the line with no loss; with bit errors at 1e-6 every frame delivered once and every corrupted one replayed (202 flips, 201 rewinds), worst latency not excused 550.0 ns; deepest bulk queue 381 words clean and 1,215 of 1,536 with errors; not run again since | `make rates RATES_IMAGE=switch` at `53548f8` (the errored run again with the bench of `07be174`), `runs/rates/record.md` |
| Synthesis | 67,499 of 83,640 TRELLIS_COMB (80.7%), 34,210 flip-flops, 184 of 208 DP16KD | `.ci/run` at `0e9acb5` (`test-synth-switch`) |
| Place and route | all four seeds route (static placer, router1, block RAM plan and core regions): every clock met but `core_clk`, which reaches 53.65, 56.93, 53.94 and 51.69 MHz against 62.5 MHz; no hold violation, all 706 hold paths between `core_clk` and `tx_clk` met on every seed (least slack 0.64 ns), 98 crossings within bounds (worst host FIFO store path 3.99 ns), all 101 budgeted pins with their registers in their I/O cells; no bitstream, because nextpnr stops on the missed clock | `make pnr-switch SEED=n` at `99e994a`, `runs/switch/record.md`, `runs/switch/pnr-seed*.md`, `runs/switch/crossings-seed*.txt`, `runs/switch/placement.png` |

### Both images

| Item | Result | Run |
|---|---|---|
| Link protocol model | follows the resync and epoch rules, including configuration and a second core reset with `lost` set, and the switch's stall-stomp requeue; 6 configurations pass and 14 planted bugs and old rules are caught, with a time limit of 900 s under load | `runs/model/link.md` |
| Replay pipeline model | a safety run with two-word frames (1.73 million states, 31 s) and a liveness run with one-word frames (35 s); 3 planted bugs caught | `runs/model/replay_pipe.md` |
| Reference model and checker | 10 port-pair stimuli pass their rules; 28 bad traces rejected, each by its own rule, among them the rules `nak_first` and `reset_ack` and the numbering after a link reset; 249 model tests pass | `.ci/run` at `0e9acb5` (`test-refmodel`, `test-model`), `runs/refmodel/checker.md`, `runs/tb/checks.md` |
| Unit testbenches | shell, receive path, transmit path, replay engine, host bridge with the counters, bridge fabric, crossbar, address table pass, each with its planted faults; the transmit sweep from a table result to the TX pin passes and fails a header one cycle late; the replay engine's 23 plants are caught, among them the old express-first grant of the shared decoder (`make test-replay-unit-bug` at `99e994a`, outside CI, `runs/replay/decoder_grant.md`); its four-cycle grant assertion holds in every step; the registered transmit gate is proved equal to the OR of its terms (`replay-gate-proof`) and fails on two planted omissions; `select8` is proved equal to its behavioural form and a planted copy fails the proof | `.ci/run` at `0e9acb5` |
| Units alone out of context, a third above their clocks | replay engine 92.50 MHz (seed 1, `f8a4295`, with the reset and rewind mends of the replay; 94.81 MHz at `4350c0e` with the stall requeue; 97.28 MHz at `53548f8`), receive MAC 114.2 to 129.4 MHz (four seeds), counters 103.82, crossbar 88.54 (seed 1, `848d980`, with `select8`; 83.43 before it; 83.49 at `4350c0e` with the waiting flag and without `select8`, which `make xbar-ooc` leaves unconnected and synthesis then removes, kept by a local copy of the wrapper), address table 100.7 to 108.5 (four seeds), transmit path with the replay engine 96.51 to 104.07 (four seeds, `f8a4295`; 101.78 to 106.21 before the ack hold), all after the area cuts; the host bridge with its FIFO stores in flip-flops `core_clk` 139.39 and `host_clk` 161.92 (seed 1, `5eddaaa`, `runs/host/fifo_store.md`); target 83.33 MHz | unit make targets ending in `-ooc`, `doc/spec.rst` per unit, `runs/tx/ooc.md`, `runs/host/ooc.md` |
| Area by unit | `runs/area/units.md` at `c1776e4` (the RTL of `53548f8`) | `make area` |
| I/O timing budgets | RGMII transmit closes with 0.4 ns of setup and hold at the PHY, USB outputs with 2.07 ns setup and 1.0 ns hold; RGMII receive (hold -2.0 ns) and USB inputs (hold -2.3 ns) do not close (known issues); every device, PHY, chip and board figure is assumed | Pins section of `doc/interface.rst` |
| Routed I/O check | passes on ports 0 and 4 and the USB pins routed alone, fails on the USB pins of `bad6b96`, on WR#'s register in the fabric, on a receive clock through a LUT and on seven edited reports | `make test-io-timing` at `860c212`, `runs/io/checks.md` |
| Planted faults | 9 active rows caught, 1 retired with its line; the pool takes the replay engine, the counters, the crossbar with `select8` and the address table | `.ci/run` at `0e9acb5`, `runs/planted/record.md` |

The bridge image meets every clock and hold on all four seeds at
`99e994a`, packs its bitstream, and passes its 48 two-card cases; its
full-length rate runs are from `53548f8`. The switch image lints, packs for
the device and passes its 26 two-card cases at 558 ns or less. It routes on
all four seeds, but `core_clk` reaches 51.69 to 56.93 MHz against 62.5 MHz,
and its stall stomp does not yet let the waiting frame through sooner. The
receive and USB input budgets miss hold on assumed device figures.

## Known issues

| Item | Reason |
|---|---|
| Switch `core_clk` 51.69 to 56.93 MHz | the switch routes (seeds 1 to 4 at `99e994a`) but misses 62.5 MHz by 5.6 to 10.8 MHz; on every seed the worst path starts at an ingress queue block RAM output, which has no register (5.05 ns), and runs across its side of the die through the queue's read and admission logic, because the block RAM plan keeps a port's block RAMs on its side but not in one row; no path has been pipelined yet and no switch bitstream exists (`runs/switch/record.md`) |
| Switch area 80.7% | 67,499 logic cells at `99e994a` against the working aim of about 75% and the requirements' estimate of 48,600 LUTs: the replay engine 2,638 a port with the output buffer and the stall requeue against 1,200 in the estimate, the crossbar about 6,400 against 4,000 (`select8` took 476 off it), unit 2 about 1.2 times its estimate (`runs/area/units.md` is from `c1776e4`) |
| Switch latency margin | 558.0 ns measured at an idle output with all eight inputs at the table and control frames being cut, 557.9 ns with drifting clocks; the recounted budget is 568 ns with a control frame being cut, exactly the 32 ns of margin we require in simulation terms, and the I/O cells and clock networks of the device take a few nanoseconds of it on a board; the lever left is a `frame_coming` pulse from the table's compare stage, one cycle earlier, which is a long path across the die; a result that reaches its queue in the cycle after a pop goes through the block RAM and raises no `frame_coming` pulse |
| Host registers at the top level | the two-card cases reach `ID`, `IMAGE`, `STATUS`, `SCRATCH`, `PHY_RESET`, `PORT_CTRL`, the table registers and the port counters through the bench's USB host model, but no two-card case sends an MDIO frame (the bench has no PHY model on `mdio`) or reads `VERSION`, `MAC_LO`, `MAC_HI` or `TABLE_LEARN_DROPS`; those are covered by the host unit testbenches only (`runs/host/checks.md`) |
| Stall stomp serves no waiting frame | the stomp and requeue are built (`4350c0e`): a bulk frame offered no word for 16 us while another bulk frame waits is closed stomped and sent again from the ring under the next number; but the crossbar keeps the output bound to the stalled input until the frame's last word, so the waiting frame is not served sooner, and in `tb_sw_r6_stall_waiting` A.1's first frame to A.3 now starts at 141.8 us instead of 129.9 us, behind the good copy; serving it needs the crossbar to drop the output from a stalled copy and the ingress queue to repeat the frame for it, which would give the good copy a later number than the rule states; the case checks only the stomp and the loss, so it passes |
| Bench speed follows its build | the bench is built with Verilator's `-j 0`, which follows the CPU affinity of the build and splits the model into that many files; the bridge bench built on 4 cores ran `tb_lost_ack` in 64 s of processor time on one core, and one built on 15 cores in 24 to 33 s, for the same RTL (`2edb5c5`) and the same trace; built on 4 cores, `model_double_reset_refused` needed about 500 s, over the 400 s that `TB_CASE_LIMIT` then was, so the limit is now 800 s |
| `core_clk` margin of the bridge | at `99e994a` with router1 every seed meets `core_clk` with 10.8 MHz or more (73.39 to 77.05 MHz), the worst paths being a counter scanner, the transmit MAC's `frame_coming` count, the bulk class's boundary select and the MAC address register; at `8ea88d2` three seeds had the loop from a replay class's output buffer count through the transmit gate and the merge's start decision into the transmit buffer, and with router2 on those placements seed 4 missed at 61.23 MHz on that loop and seed 1 did not converge, so the margin rests on the router's choice, and no RTL change has shortened the loop (`runs/bridge/record.md`); synthesis with `-cmp2softlogic` cost 3 to 4 MHz on two seeds at `53548f8` and was not kept |
| Late frame counted as a replay | a frame that the switch's replay class takes during its grant window while a rewind is pending first reaches the line in that replay, so it counts in `tx_replayed` without having been sent before (`runs/replay/late_grant.md`) |
| Bulk replay timer behind express | the bulk replay timer is held for as long as express traffic runs without a gap, so a lost bulk ack is answered by a timeout only after such a gap |
| Pause ended by a tag bit | a repeat PAUSE that starts while a queue is just above its threshold still holds an idle output for up to 736 ns after the queue falls below it (review P1); a NAK that was cut once is sent whole and can delay a frame at an idle output past 600 ns (P3); a lost resume is not repeated, so the peer waits out its quanta (P5); the bit follows the queues' hysteresis state, so it is also set while a queue climbs from the resume level to its threshold; the two-card cases `tb_p2_pause_dropped` and `tb_p4_mutual_pause` now cover P2 and P4 through the bench checks `pause_after_drain` and `resume_late`, whose bounds (200 ns and 28 us) are our own estimates (16 us at first, which the errored switch rate run showed too tight: an express frame and the tagless continuation of the bulk frame it preempted held the resume for about 18 us), but neither case judges that its rule was exercised (the bench prints the PAUSE state per port); no unit test drives a cut resume ACK |
| Caught-up close | the limits of the rule (8 idle cycles, at most one word in hand) were set from the errored rate runs, with one word of margin seen in about 3,700 cut-through fragments; the reference model does not implement it, so it can place such a cut elsewhere than the card |
| Per-priority pause not built | the MAC's control-frame decoder takes the IEEE 802.3 Annex 31B PAUSE only; per-priority pause, which the requirements ask for at a later stage within a tenth of that unit's area, is not built |
| Replay engine area | 2,387 cells a port in the bridge and 2,627 in the switch, where each class has the output buffer with one more DP16KD, against 1,200 in the estimate (out of context, `runs/area/units.md`), 2,638 in the switch with the stall requeue at `4350c0e`; the two classes now share one SECDED decoder; `runs/replay/area.md` is from before these cuts |
| Replay pace with both classes replaying | the two classes share one SECDED decoder, and when both want a ring read the grant alternates, so a class replays at twice the line's pace alone and at least at the line's pace beside the other; a replay whose stream takes a word every cycle, which only the transmit gate does while it drops a replayed frame, takes about twice as long beside the other class as alone (two 1,000-byte frames a class: 1,022 cycles for express and 1,024 for bulk beside each other, 526 and 527 alone, replay unit testbench at `99e994a`); a replayed frame that the gate drops is still read from the ring to its end before the rewind's replay starts, which takes up to about 12.2 us for 1,522 bytes beside a replay of the other class and 6.1 us alone (190 ring words at four or two cycles each, counted from the grant rule, not measured); stopping the reads of a dropped frame would shorten this and is not built |
| Replay start margin | a replayed frame that starts while the other class wants every decoder slot has its first data word one cycle before the merge needs it in the worst grant state, which a scratch testbench reached only by forcing it, and 4 bytes of lead otherwise; no case of the project's own measures the lead, so a cycle added on the read or merge path would go unnoticed until a frame is stomped (`runs/replay/decoder_grant.md`) |
| Flood copy refusal margin | in the switch a flood copy whose other target refuses its header waits up to about 5 cycles after its header and two words, and a new frame at an idle output survives a gap of 8 or 9 cycles, about 3 cycles of margin, seen in a scratch testbench of the replay engine and the transmit path and not at the crossbar level (`runs/replay/decoder_grant.md`) |
| Counter low parts | most port counters now keep 6 low bits in flip-flops, which holds while no such counter takes more than 31 events between two visits of the scanner; the bound is derived per counter in the specification and watched by a simulation assertion in every run, and is not proved |
| Crossbar timing alone | 88.54 MHz on seed 1 with the binary data select (83.43 MHz before it), against the out-of-context target of 83.33 MHz; the other seeds were not run |
| Bridge floorplan covers the shell only | in the bridge the core regions (`CORE_REGIONS=1`) gave no gain beyond the seed spread on two seeds, so they are off there; the switch needs them to route |
| Two placers | the static placer left 16 of 56 block RAMs overlapping on an earlier version of the bridge, so the bridge keeps the analytic placer; the switch uses the static placer, which routed with the block RAM plan, where every analytic run stayed further from a route |
| Link model run time | under a load of 15 to 55 the flow configuration took 554 s and the time limit of `make model` was raised to 900 s for these runs; at the default 300 s it passed every configuration but flow, which ran out of time. Unloaded, flow took 241 s in the previous record |
| Link model limits | sequence space modulo 4 in most configurations; the configure run is bulk-only and one way, the requeue run bulk-only with one fault, and the requeue is one atomic step; timers fire only on empty wires; the class FIFO and output buffer are not modelled; the E2 plant is caught only by the model's epoch-lag bound of 2; the pause and its resume bit are not in the model |
| Replay pipeline model limits | leaves out the receive side, resync, renumbering, ECC, word packing and the output buffer; liveness is proved with one-word frames only |
| Line coverage 89.3% against 90% | `make coverage` (RTL of `e498e01`), bridge cases only; not measured again |
| Rate runs | the two-switch topology, the cross-input case and drifting clocks are not in the rate runs; the queue monitor counts words reserved for an admitted frame, so it gives an upper bound of the words held |
| Input head-of-line blocking | a frame waits behind the frame ahead of it in its own ingress queue when that frame's output is busy; the specification's Latency section does not say whether the limit covers it, and since the output buffer no case shows it above 600 ns |
| Netlist smoke test, four-state run | not made; the bench does not run under Icarus, so the four-state run needs a bench of its own |
| First INIT after a core reset | a core reset returns `PHY_RESET` to 0xFF, so every PHY is held in reset until the host clears the register again, and the INIT that each port sends at once after the reset goes into a PHY that is still held and is lost; the exchange then ends with the next INIT of either end, at the latest the card's second INIT, one INIT period (16 us) after the entry, so a neighbour that answers at once but sends no INIT of its own sees the port leave resync about 17.5 us after the reset; in `tb_reset_core` (a 20 us reset, bench of `bad6b96`, the card's INIT traced in the replay engine) A.0 sent its first INIT 0.19 us after the reset and left resync on the endpoint's periodic INIT 13.4 us after it, and with a 0.4 us reset 3.6 us after it |
| Reconfiguration in the testbench | the bench models it by resetting every domain and forcing the epoch and `lost` registers to zero; block RAM contents are not cleared and pins are not floated |
| Replayed copy of a cut frame | its tag carries the length really written to the ring, which differs from the first copy's tag; allowed by the specification, not examined further |
| Checker limits | a switch stimulus with core or receive resets or stopped clocks is refused, because the trace cannot show what a switch dropped for a port in resync; a `link_reset` of a switch port is taken only where its endpoint sends nothing, and there any frame for it sent before its first data frame after the reset may be missing; in the bridge a reset of a port as an output allows one more lost frame than the port held, because the trace cannot show which frame the port had taken while its line was held; a stomp behind a switch card is matched on any output; the aging rule of the learning checker is never exercised (no case sends to a station after it could have aged out), `TABLE_LEARN_DROPS` is not read although the race window assumes no learn is dropped, every flood in the learning cases runs alone, and frame indices wrap at 4,096 |
| Rule checks the checker cannot see | the NAK half of "no data frame starts while a NAK or INIT is asked for" and a cut caused by a data frame that became ready after the control frame started |
| Table lookups of one input two cycles apart | the address table needs it, and the address tap could issue an express and a bulk lookup a cycle apart; no legal stream does this (design review S6), and the table asserts it in simulation |
| Counters read rate | the block RAM counters need at most 12 host reads in any 42 cycles a port; the host bridge cannot go faster, but no RTL check enforces it |
| Error-rate table at 1e-12 and 1e-9 | each point simulates 8,000 to 20,000 frames, so no bit flips at all at those rates; the table says so |
| mCRC value not read from the standard | IEEE 802.3 Clause 99's text was not available here; the XOR value follows the interface document and agrees with public implementations |
| Crossing check depends on Yosys naming | `tools/check_crossings.py` finds the pointer synchronizers and the host FIFO heads by the flop names `write_gray_meta`, `read_gray_meta` and `read_head`, and `tools/test_check_crossings.py` picks its planted endpoints by these names, which a change of hierarchy can move |
| Repeated code | beyond port lists and instances, the register-slice chains of `rtl/switch/crossbar.v` and `rtl/fabric/bridge_fabric.v`, the planted-fault scripts of the unit testbenches (`tb/unit/table/planted.sh`, `tb/unit/rx/planted.sh`, `tb/unit/replay/plant_bugs.sh`), the two graph walks of the learning checker in `tools/llr_check.py`, and the PLL set-up of the small hold design `tests/cases/hold_pll.v` and `rtl/shell/clock_reset.v` repeat each other; not merged |
| RGMII receive and USB input hold | the interface document's budgets fail hold by 2.0 ns (RGMII receive) and 2.3 ns (USB FIFO inputs) on an assumed 3.0 ns hold requirement of an input register clocked from a PCLK pin through a primary clock with no input delay; the lever is the I/O cell's input delay element (DELAYG), which nextpnr packs in front of an IDDRX1F on a test design (`runs/io/record.md`), but no delay is in the design, and the RGMII receive window (2.2 ns at our pins) needs the data sheet's own IDDRX1F figure before a delay can be chosen |
| Replay start after a rewind | every rewind now drops the headers waiting in the class output buffer at the transmit gate, one word a cycle, so in the switch, whose output buffer holds up to 519 words, a replay can start up to about 8.3 us after the rewind (`runs/replay/reset_rewind.md`); a replayed frame that is dropped this way is read from the ring to its end first, up to about 12.2 us beside a replay of the other class (see the replay pace above); the ring sizing in the specification's Sizes section does not count this wait |
| Transmit gate header counts | the gate counts the headers waiting in each class output buffer and the stale ones among them, and nothing checks these counts against the buffer; a header pushed without its frame, the fault mended at `8ea88d2`, left the count one too high until a core reset, and every later rewind then dropped the replayed frame that it asked for; the stale count also wraps below zero when a resync starts without a stale event (a stopped receive clock or a run of timeouts) while replayed headers reach the gate, which is harmless today because resync drops every header and the INIT that ends it reloads the count (seen in a scratch simulation of the replay engine); `replay-gate-proof` covers the drop decision, not the counts |
| Frame taken at a link reset | a new frame whose header the class takes in the same cycle as a reset of the port's link state stays in the ring, goes out by the replay after the exchange as number 0 of the new numbering, and the new frames then start at 1; nothing is lost or repeated, but the specification says that unacked frames are given up at the reset (seen in a scratch simulation of the replay engine, no case of the project's own) |
| Header-push reset cases depend on timing | the two-card cases `tb_reset_replay_header` and `tb_sw_reset_replay_header` meet the cycle of a replayed header push only through the USB path's timing, 6 ns steps a round; in the switch case the round on A.0 was seen to meet it on `1798c06` and is taken to meet it on `8ea88d2`, where the RTL differs only in that cycle, and the later rounds were not traced; the replay unit testbench sweeps every cycle of a replayed frame and does not depend on this |
| Zero acks after a lost INIT | after a reset of a port's link state the acks are held until the INIT with `lost` has gone out; if that INIT is corrupted on the wire, a PAUSE or a resume ACK sent before the next periodic INIT still carries the new zero acks |
| Link-reset regression cases | the case of a link reset while the output's ring is full is not built (the stopped receive clock and PAUSE forms are); the sequence wrap itself is not exercised, and `reset_ack` sees only acks that fall back, so old acks of 4,095 followed by 0 would pass it; the stale replay after a reset is covered in the switch only (`tb_sw_l4_stale_replay`), since by reading the RTL the bridge cannot reach that state |
| Flood rewind cases | `tb_sw_flood_timeout` is one round, because a replay timeout takes 64 us and every broadcast acks every link; the window that lost the broadcast was hit with the timer running out 0.5 us after the broadcast started and not at 0.2, 0.8 or 1.1 us, so a change of timing can move the case off it; `tb_sw_flood_rewind` sweeps 1,184 to 1,392 ns with four rounds of margin before the window seen on `bad6b96` and two after |
| Grant window | the switch's replay class holds a rewind for 7 cycles after its room flag was last set, a figure worked out from the RTL with one cycle to spare and watched by a simulation assertion, not proved; a frame taken inside the window while a rewind is pending goes to the ring only and leaves first in that replay |
| USB port at a reset | a byte that the USB FIFO bridge chip hands over at the first edge of a reset is held and passed on after it, but no test starts a reset while RD# is low; at that edge a WR# strobe can still write one answer byte, which leaves a partial answer at the host; a request cut by a reset still has its remaining bytes answered 0xEE (`runs/host/usb-reset.md`); no bench resets a host FIFO's read side while its write side runs |
| Device I/O figures assumed | the ECP5 data sheet's external switching tables were not available here, so every device figure of the I/O budgets is assumed, as are the PHY, USB FIFO bridge chip and board figures; nextpnr 0.11 gives the primary clock network no delay, so the routed I/O check bounds only the pad arcs and the structure of the clock paths |
| Hold check model | one speed-grade model with no jitter, zero delay on the global clock nets and no LUT RAM write-to-read arc; the serializer's store is the only LUT RAM read in another clock than its write (the host bridge FIFOs keep their bytes in flip-flops), and setup from its write to its `tx_clk` reader is not timed by any tool |

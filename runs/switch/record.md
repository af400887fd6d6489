# Switch image: full place and route

The switch image is placed and routed with the bridge's settings
(`make pnr-switch SEED=n`: `nextpnr-ecp5 --85k --package CABGA381 --speed 7`,
the committed LPF, the shell floorplan, the analytic placer, router2, no
`--timing-allow-fail` or `--lpf-allow-unconstrained`). No run has finished
yet, so there is no utilization excerpt, clock table, crossing report or
placement picture of a routed switch. What the runs printed is below.

## Runs

| Run | RTL | Logic cells | Outcome |
|---|---|---|---|
| seed 1 | `aa13f22` | 72,811 of 83,640 (87%), 148 DP16KD | placed; `core_clk` estimated at 43.69 MHz after placement (every other clock met); router2 did not converge, its overuse rising from 31,867 to 33,539 wires between iterations 15 and 16 after about 80 minutes, and the run was stopped |
| seed 1 | `cf72ec9` | about 70,400 (84%), 168 DP16KD | failed in the analytic placer: `Unable to find legal placement for cell 'g_port[2].u_io.rx_fifo_read_..._TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts`, a flip-flop packed with a shell cell in the left strip |
| seed 2 | `cf72ec9` | as above | see the README for its outcome |

The first run shows the two problems that the next session must solve
before the switch can close. The device is too full for router2 (87% of the
logic cells, and the crossbar concentrates about 7,900 cells of 37-bit
multiplexers in the middle of the die), and `core_clk` is far from its
target. The cells of the switch image that go beyond the bridge are about
12,600 (`runs/area/units.md`). The second run shows that the shell's left
strip, which holds the receive side of four ports and the cells packed with
it, has no room to legalize into on every seed once the rest of the die is
this full.

## Not done

* No routed switch, so no clock, hold or crossing figure and no placement
  picture.
* The critical path behind the 43.69 MHz estimate was not read: nextpnr
  prints it only after routing.

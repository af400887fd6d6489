# Host bridge, out of context

`make host-ooc` synthesizes `host_bridge` of the switch image (the larger
one, with the table registers) alone with `synth_ecp5 -nowidelut` and
places and routes it with `nextpnr-ecp5 --out-of-context --placer heap`,
with `core_clk` constrained to 83.33 MHz and `host_clk` to 80 MHz
(`flow/ooc_margin_clocks.py`), a third above their targets.
`tools/ooc_fmax.py` then fails the target when a clock misses or has no
Fmax line. The ports are not registered, so only paths inside the unit are
timed. RTL of commit `cf72ec9`.

| Seed | `core_clk` (MHz) | `host_clk` (MHz) |
|---|---|---|
| 1 | 137.63 | 202.59 |
| 2 | 131.42 | 182.02 |

```
ooc_fmax: core_clk 137.63 MHz, target 83.33
ooc_fmax: host_clk 202.59 MHz, target 80
ooc_fmax: PASS
```

The check was seen to fail on two edited copies of the seed-1 log: with the
`core_clk` figure set to 70 MHz it printed `ooc_fmax: FAIL, core_clk 70.00
MHz below 83.33`, and with the `host_clk` lines removed `ooc_fmax: FAIL, no
Fmax line for host_clk`. Seed 2 was run by hand with the same commands.

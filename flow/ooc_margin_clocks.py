# nextpnr pre-pack script: a third of margin on core_clk and host_clk for out-of-context runs
CLOCKS_MHZ = {"core_clk": 83.33, "host_clk": 80.0}

found = [name for name in CLOCKS_MHZ if name in ctx.nets]
if len(found) != len(CLOCKS_MHZ):
    raise RuntimeError("ooc_margin_clocks: clock nets missing: %s" % sorted(set(CLOCKS_MHZ) - set(found)))
for name in found:
    ctx.addClock(name, CLOCKS_MHZ[name])

# Receive MAC and ingress queues

RX_BUILD := $(BUILD)/rx
RX_OOC   := $(RX_BUILD)/ooc

TEST_TARGETS += test-rx-unit
.PHONY: test-rx-unit rx-ooc

# lint, unit tests, then the planted faults that the tests must catch
test-rx-unit:
	verilator --lint-only -Wall --top-module mac_rx rtl/mac/mac_rx.v rtl/mac/crc32_step.v
	verilator --lint-only -Wall --top-module mac_rx_ooc_wrapper tb/unit/rx/mac_rx_ooc_wrapper.v rtl/mac/mac_rx.v rtl/mac/crc32_step.v
	verilator --lint-only -Wall --top-module ingress_queues rtl/queue/ingress_queues.v
	bash tb/unit/rx/run.sh $(RX_BUILD)/unit
	bash tb/unit/rx/planted.sh $(RX_BUILD)/planted

# Out-of-context timing, outside CI. mac_rx is timed inside a wrapper that
# registers every port, synthesized as the project flow does (-nowidelut), and
# placed with the heap placer on four seeds, every one of which must reach the
# target. The queues are timed inside a harness that registers their block RAM
# outputs, because the static placer did not settle the bare module.
RX_SEEDS       := 1 2 3 4
RX_MAC_RTL     := rtl/mac/crc32_step.v rtl/mac/mac_rx.v tb/unit/rx/mac_rx_ooc_wrapper.v
RX_QUEUE_RTL   := rtl/queue/ingress_queues.v tb/unit/rx/ooc_ingress_queues.v
RX_OOC_REPORTS := $(foreach seed,$(RX_SEEDS),$(RX_OOC)/mac_rx_seed$(seed)_report.json) \
                  $(RX_OOC)/ooc_ingress_queues_report.json

$(RX_OOC)/mac_rx_synth.json: $(RX_MAC_RTL)
	@mkdir -p $(RX_OOC)
	TMPDIR=/tmp yosys -q -l $(RX_OOC)/mac_rx.synth.log -p "read_verilog -DSYNTHESIS $(RX_MAC_RTL); \
	    synth_ecp5 -top mac_rx_ooc_wrapper -nowidelut -json $@; tee -o $(RX_OOC)/mac_rx.stat stat"

$(RX_OOC)/mac_rx_seed%_report.json: $(RX_OOC)/mac_rx_synth.json
	timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 \
	    --placer heap --seed $* --json $< --report $@ --log $(RX_OOC)/mac_rx_seed$*.pnr.log

$(RX_OOC)/ooc_ingress_queues_synth.json: $(RX_QUEUE_RTL)
	@mkdir -p $(RX_OOC)
	TMPDIR=/tmp yosys -q -l $(RX_OOC)/ooc_ingress_queues.synth.log -p "read_verilog -DSYNTHESIS $(RX_QUEUE_RTL); \
	    synth_ecp5 -top ooc_ingress_queues -json $@; tee -o $(RX_OOC)/ooc_ingress_queues.stat stat"

$(RX_OOC)/ooc_ingress_queues_report.json: $(RX_OOC)/ooc_ingress_queues_synth.json
	timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 \
	    --placer static --json $< --report $@ --log $(RX_OOC)/ooc_ingress_queues.pnr.log

.PRECIOUS: $(RX_OOC)/%_synth.json

rx-ooc: $(RX_OOC_REPORTS)
	$(PYTHON) tools/ooc_summary.py --build $(RX_OOC) \
	    $(foreach seed,$(RX_SEEDS),mac_rx_seed$(seed)) ooc_ingress_queues

# Where the logic cells of mac_rx go, outside CI: the module stat with its
# hierarchy kept, then the flattened netlist shared out over its registers.
.PHONY: rx-area
rx-area:
	@mkdir -p $(RX_BUILD)/area
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS rtl/mac/crc32_step.v rtl/mac/mac_rx.v; \
	    synth_ecp5 -top mac_rx -nowidelut -noflatten; tee -q -o $(RX_BUILD)/area/mac_rx_hierarchy.stat stat"
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS rtl/mac/crc32_step.v rtl/mac/mac_rx.v; \
	    synth_ecp5 -top mac_rx -nowidelut -json $(RX_BUILD)/area/mac_rx.json; tee -q -o $(RX_BUILD)/area/mac_rx.stat stat"
	@grep -E "^===|LUT4|CCU2C|TRELLIS_FF" $(RX_BUILD)/area/mac_rx_hierarchy.stat
	$(PYTHON) tb/unit/rx/area_by_register.py $(RX_BUILD)/area/mac_rx.json mac_rx

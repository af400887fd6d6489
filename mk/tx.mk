# Transmit path of a port: unit tests and out-of-context timing

TX_BUILD := $(BUILD)/tx
TX_RTL   := rtl/mac/crc32_step.v rtl/mac/tx_path.v
TX_TB    := tb/unit/tx/tb_tx_path.v tb/unit/tx/tx_source.v
TX_TESTS := sizes gap preempt continuation dry stomp control cut coming pause_tx pause_rx reset

TEST_TARGETS += test-tx-unit

.PHONY: test-tx-unit tx-lint tx-sim tx-ooc

tx-lint:
	verilator --lint-only -Wall --top-module tx_path $(TX_RTL)

$(TX_BUILD)/tb.vvp: $(TX_RTL) $(TX_TB)
	mkdir -p $(TX_BUILD)
	iverilog -g2005 -Wall -o $@ $(TX_TB) $(TX_RTL)

# every test runs before the checker judges them all, so one failure does not hide another
tx-sim: $(TX_BUILD)/tb.vvp
	@for test in $(TX_TESTS); do \
	    mkdir -p $(TX_BUILD)/$$test && rm -f $(TX_BUILD)/$$test/tx.log && \
	    (cd $(TX_BUILD)/$$test && vvp -n ../tb.vvp +test=$$test > sim.out 2>&1) || \
	    { echo "tx-sim: $$test did not run, see $(TX_BUILD)/$$test/sim.out"; exit 1; }; \
	done

test-tx-unit: tx-lint tx-sim
	TX_BUILD=$(TX_BUILD) $(PYTHON) -m pytest -q -p no:cacheprovider tb/unit/tx/test_check_wire.py
	$(PYTHON) tb/unit/tx/check_wire.py $(foreach test,$(TX_TESTS),$(TX_BUILD)/$(test)/tx.log)

# Out-of-context place and route, outside CI. The merge is placed together
# with the replay engine that feeds it, and the wrapper registers every port
# of the pair, so the paths from the class FIFOs into the merge are timed.
TX_OOC_RTL   := $(TX_RTL) $(sort $(wildcard rtl/replay/*.v)) tb/unit/tx/ooc_wrapper.v
TX_OOC_SEEDS := 1 2 3 4

$(TX_BUILD)/ooc/tx_ooc_wrapper.json: $(TX_OOC_RTL)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log -p "read_verilog $(TX_OOC_RTL); synth_ecp5 -top tx_ooc_wrapper -json $@; tee -q -o $(@D)/stat.txt stat"

# the seeds run side by side, since nextpnr uses one core
tx-ooc: $(TX_BUILD)/ooc/tx_ooc_wrapper.json
	@rm -f $(TX_BUILD)/ooc/report-*.json
	@for seed in $(TX_OOC_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 --placer heap \
	        --seed $$seed --json $< --report $(TX_BUILD)/ooc/report-$$seed.json \
	        -l $(TX_BUILD)/ooc/nextpnr-$$seed.log > /dev/null 2>&1 & \
	done; wait
	@failed=0; for seed in $(TX_OOC_SEEDS); do \
	    echo "seed $$seed"; \
	    $(PYTHON) tb/unit/tx/ooc_margin.py $(TX_BUILD)/ooc/report-$$seed.json $(TX_BUILD)/ooc/stat.txt || failed=1; \
	done; test $$failed -eq 0

# planted bugs in copies of tx_path.v, each of which the unit tests must catch
.PHONY: tx-mutants
tx-mutants:
	TX_BUILD=$(TX_BUILD) $(PYTHON) tb/unit/tx/mutants.py

# Where the logic cells of tx_path go, outside CI, with the same script as the receive side
.PHONY: tx-area
tx-area:
	@mkdir -p $(TX_BUILD)/area
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS $(TX_RTL); \
	    synth_ecp5 -top tx_path -nowidelut -noflatten; tee -q -o $(TX_BUILD)/area/tx_path_hierarchy.stat stat"
	TMPDIR=/tmp yosys -q -p "read_verilog -DSYNTHESIS $(TX_RTL); \
	    synth_ecp5 -top tx_path -nowidelut -json $(TX_BUILD)/area/tx_path.json; tee -q -o $(TX_BUILD)/area/tx_path.stat stat"
	@grep -E "^===|LUT4|CCU2C|TRELLIS_FF|DPR16" $(TX_BUILD)/area/tx_path_hierarchy.stat
	$(PYTHON) tb/unit/rx/area_by_register.py $(TX_BUILD)/area/tx_path.json tx_path

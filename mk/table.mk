# Address table: unit testbench in CI, planted faults and out-of-context timing outside it

TABLE_RTL   := rtl/switch/address_table.v
TABLE_TB    := tb/unit/table/tb_address_table.v
TABLE_DIR   := $(BUILD)/table
TABLE_OOC   := $(TABLE_DIR)/ooc
TABLE_SEEDS := 1 2 3 4

TEST_TARGETS += test-table-unit

.PHONY: test-table-unit test-table-plants table-ooc

$(TABLE_DIR)/tb.vvp: $(TABLE_RTL) $(TABLE_TB)
	mkdir -p $(TABLE_DIR)
	iverilog -g2005 -o $@ -s tb_address_table $(TABLE_TB) $(TABLE_RTL)

test-table-unit: $(TABLE_DIR)/tb.vvp
	verilator --lint-only -Wall --top-module address_table $(TABLE_RTL)
	verilator --lint-only -Wall --top-module table_ooc_wrapper tb/unit/table/table_ooc_wrapper.v $(TABLE_RTL)
	vvp -n $< > $(TABLE_DIR)/tb.log
	grep '^INFO' $(TABLE_DIR)/tb.log
	grep '^tb_address_table: PASS' $(TABLE_DIR)/tb.log || { grep -m10 FAIL $(TABLE_DIR)/tb.log; exit 1; }

# Each planted fault runs the testbench on a copy of the RTL and must make it fail.
test-table-plants: $(TABLE_RTL) $(TABLE_TB)
	bash tb/unit/table/planted.sh $(TABLE_DIR)/planted

# 24 block RAMs (four ways, two copies) and at least 83.33 MHz on every seed,
# a third above the core clock. The wrapper registers every port.
TABLE_OOC_RTL := $(TABLE_RTL) tb/unit/table/table_ooc_wrapper.v

$(TABLE_OOC)/table_synth.json: $(TABLE_OOC_RTL)
	mkdir -p $(TABLE_OOC)
	TMPDIR=/tmp yosys -q -l $(TABLE_OOC)/yosys.log -p "read_verilog $(TABLE_OOC_RTL); \
	    synth_ecp5 -top table_ooc_wrapper -json $@; tee -o $(TABLE_OOC)/table.stat stat"

$(TABLE_OOC)/table_seed%_report.json: $(TABLE_OOC)/table_synth.json
	timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 \
	    --placer static --seed $* --json $< --report $@ --log $(TABLE_OOC)/table_seed$*.log

.PRECIOUS: $(TABLE_OOC)/table_synth.json

table-ooc: $(foreach seed,$(TABLE_SEEDS),$(TABLE_OOC)/table_seed$(seed)_report.json)
	for seed in $(TABLE_SEEDS); do \
	    grep -q 'DP16KD: *24/' $(TABLE_OOC)/table_seed$$seed.log || { echo "table-ooc: FAIL, seed $$seed not 24 DP16KD"; exit 1; }; \
	done
	$(PYTHON) tools/ooc_summary.py --build $(TABLE_OOC) $(foreach seed,$(TABLE_SEEDS),table_seed$(seed))

# The same netlist with the lookup registers held in the edge strips where the
# ports sit, so that the request route crosses half the die as in the switch
.PHONY: table-ooc-edge

$(TABLE_OOC)/table_edge_seed%_report.json: $(TABLE_OOC)/table_synth.json tb/unit/table/edge_inputs.py
	timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 \
	    --placer static --seed $* --pre-place tb/unit/table/edge_inputs.py \
	    --json $< --report $@ --log $(TABLE_OOC)/table_edge_seed$*.log > $(TABLE_OOC)/table_edge_seed$*.out

table-ooc-edge: $(foreach seed,$(TABLE_SEEDS),$(TABLE_OOC)/table_edge_seed$(seed)_report.json)
	for seed in $(TABLE_SEEDS); do \
	    grep -q 'edge_inputs: 200 lookup registers on the left edge, 200 on the right' \
	        $(TABLE_OOC)/table_edge_seed$$seed.out || { echo "table-ooc-edge: FAIL, seed $$seed inputs not placed"; exit 1; }; \
	done
	$(PYTHON) tools/ooc_summary.py --build $(TABLE_OOC) $(foreach seed,$(TABLE_SEEDS),table_edge_seed$(seed))

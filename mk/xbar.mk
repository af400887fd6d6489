# Crossbar: lint and unit testbench in CI, out-of-context timing outside it

XBAR_DIR   := $(BUILD)/xbar
XBAR_RTL   := rtl/switch/switch_fabric.v rtl/switch/crossbar.v rtl/switch/crossbar_plane.v rtl/switch/select8.v \
              rtl/fabric/stream_slice.v
XBAR_STUB  := tb/unit/xbar/address_table_stub.v
XBAR_TB    := tb/unit/xbar/tb_switch_fabric.v
XBAR_QUEUE := rtl/queue/ingress_queues.v

TEST_TARGETS += test-xbar-unit

.PHONY: test-xbar-unit xbar-ooc xbar-planted

# The bench runs the fabric behind eight real ingress queues with copies on.
# The planted fault stops the repeat of flood frames, so copies go missing.
test-xbar-unit: $(XBAR_RTL) $(XBAR_STUB) $(XBAR_TB) $(XBAR_QUEUE) tb/unit/xbar/planted.sh
	@mkdir -p $(XBAR_DIR)
	verilator --lint-only -Wall --top-module switch_fabric $(XBAR_RTL) $(XBAR_STUB)
	verilator --lint-only -Wall --top-module ingress_queues -GCOPIES=1 $(XBAR_QUEUE)
	iverilog -g2005 -o $(XBAR_DIR)/tb.vvp -s tb_switch_fabric $(XBAR_TB) $(XBAR_STUB) $(XBAR_RTL) $(XBAR_QUEUE)
	prlimit --cpu=600 vvp -n $(XBAR_DIR)/tb.vvp > $(XBAR_DIR)/tb.log 2>&1; status=$$?; \
	    grep -E '^(INFO|FAIL)|tb_switch_fabric:' $(XBAR_DIR)/tb.log; \
	    test $$status -eq 0 && grep -q '^tb_switch_fabric: PASS' $(XBAR_DIR)/tb.log
	bash tb/unit/xbar/planted.sh $(XBAR_DIR)/planted no_repeat
	$(MAKE) --no-print-directory select8-equiv

# The data multiplexer's primitive netlist is proved equal to its
# behavioural form, and a copy with the pair LUTs' inputs swapped must fail.
.PHONY: select8-equiv
select8-equiv: rtl/switch/select8.v tb/unit/xbar/select8_equiv.ys
	@mkdir -p $(XBAR_DIR)/equiv/rtl/switch
	yosys -q -l $(XBAR_DIR)/equiv/proof.log -s tb/unit/xbar/select8_equiv.ys
	grep -q "SAT proof finished - no model found: SUCCESS" $(XBAR_DIR)/equiv/proof.log
	sed "s/16'hCACA/16'hACAC/" rtl/switch/select8.v > $(XBAR_DIR)/equiv/rtl/switch/select8.v
	! cmp -s rtl/switch/select8.v $(XBAR_DIR)/equiv/rtl/switch/select8.v
	cd $(XBAR_DIR)/equiv && ! yosys -q -l planted.log -s $(CURDIR)/tb/unit/xbar/select8_equiv.ys > /dev/null 2>&1
	grep -q "SAT proof finished - model found: FAIL" $(XBAR_DIR)/equiv/planted.log
	@echo "select8-equiv: proved equal, and a swapped pair fails the proof"

# Out-of-context timing of the fabric: a register on every port, at least
# 83.33 MHz (a third above the core clock). The table stand-in is used by
# default, and XBAR_TABLE=rtl/switch/address_table.v XBAR_BRAM=<8 + the
# table's own> puts the real table in.
XBAR_OOC      := $(XBAR_DIR)/ooc
XBAR_OOC_TOP  := tb/unit/xbar/ooc_switch_fabric.v
XBAR_OOC_SEED ?= 1
XBAR_TABLE    ?= $(XBAR_STUB)
XBAR_BRAM     ?= 8

xbar-ooc: $(XBAR_RTL) $(XBAR_TABLE) $(XBAR_OOC_TOP)
	@mkdir -p $(XBAR_OOC)
	TMPDIR=/tmp yosys -q -l $(XBAR_OOC)/yosys.log -p "read_verilog -DSYNTHESIS $(XBAR_RTL) $(XBAR_TABLE) $(XBAR_OOC_TOP); \
	    synth_ecp5 -top ooc_switch_fabric -nowidelut -json $(XBAR_OOC)/fabric.json; tee -o $(XBAR_OOC)/fabric.stat stat"
	timeout 3600 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq 62.5 --placer heap \
	    --seed $(XBAR_OOC_SEED) --json $(XBAR_OOC)/fabric.json --report $(XBAR_OOC)/report.json \
	    --log $(XBAR_OOC)/nextpnr.log
	awk '/DP16KD:/ { found = 1; split($$3, n, "/"); if (n[1] + 0 > $(XBAR_BRAM)) { print "xbar-ooc: FAIL, DP16KD " $$3; exit 1 } } \
	    END { if (!found) { print "xbar-ooc: FAIL, no DP16KD line"; exit 1 } }' $(XBAR_OOC)/nextpnr.log
	awk '/Max frequency for clock .clk.:/ { found = 1; f = $$7 + 0 } \
	    END { if (!found) { print "xbar-ooc: FAIL, no Fmax line"; exit 1 } \
	          if (f < 83.33) { print "xbar-ooc: FAIL, Fmax " f " MHz below 83.33"; exit 1 } \
	          print "xbar-ooc: PASS, Fmax " f " MHz" }' $(XBAR_OOC)/nextpnr.log

# every planted fault of the bench, outside CI
xbar-planted: $(XBAR_RTL) $(XBAR_TB) $(XBAR_QUEUE)
	bash tb/unit/xbar/planted.sh $(XBAR_DIR)/planted

# Result-to-pin time of the transmit side, idle and with a control frame to cut

LATENCY_BUILD := $(BUILD)/latency
LATENCY_RTL   := rtl/mac/crc32_step.v rtl/mac/tx_path.v rtl/shell/rgmii_tx.v rtl/shell/ddr_output.v \
                 tb/primitives/ODDRX1F.v
LATENCY_TB    := tb/unit/tx/tb_coming_sweep.v tb/unit/tx/tx_source.v

TEST_TARGETS += test-latency-unit
.PHONY: test-latency-unit

# The sweep passes as built and must fail with the header one cycle late
test-latency-unit: $(LATENCY_RTL) $(LATENCY_TB)
	@mkdir -p $(LATENCY_BUILD)
	iverilog -g2005 -Wall -o $(LATENCY_BUILD)/sweep.vvp $(LATENCY_TB) $(LATENCY_RTL)
	vvp -n $(LATENCY_BUILD)/sweep.vvp > $(LATENCY_BUILD)/sweep.out
	vvp -n $(LATENCY_BUILD)/sweep.vvp +header_delay=5 > $(LATENCY_BUILD)/sweep-late.out
	@grep "^worst result to pin" $(LATENCY_BUILD)/sweep.out
	@grep -q "^PASS result to pin" $(LATENCY_BUILD)/sweep.out || { tail -3 $(LATENCY_BUILD)/sweep.out; exit 1; }
	@grep -q "^FAIL result to pin" $(LATENCY_BUILD)/sweep-late.out || \
	    { echo "test-latency-unit: a header one cycle late was not caught"; exit 1; }
	@echo "test-latency-unit: PASS, and a header one cycle late fails"

# Host bridge unit testbench

HOST_BUILD := $(BUILD)/host
HOST_RTL   := $(sort $(wildcard rtl/host/*.v)) rtl/mac/port_counters.v
HOST_TB    := tb/unit/host/tb_host_bridge.v tb/unit/host/usb_fifo_chip.v tb/unit/host/mdio_phy.v \
              tb/unit/host/table_host_model.v
MDIO_TB    := tb/unit/host/tb_mdio_sweep.v tb/unit/host/mdio_phy.v
HOST_SEED  ?= 1

TEST_TARGETS += test-host-unit
.PHONY: test-host-unit host-lint

# lint of the bridge and the counter block in both images
host-lint:
	@test -n "$(HOST_RTL)" || { echo "host-lint: no host bridge RTL found"; exit 1; }
	@for image in 1 2; do \
	    verilator --lint-only --quiet -Wall -GIMAGE=$$image --top-module host_bridge $(filter rtl/host/%,$(HOST_RTL)) || exit 1; \
	done
	@verilator --lint-only --quiet -Wall --top-module port_counters rtl/mac/port_counters.v
	@echo "host-lint: host_bridge in images 1 and 2 and port_counters clean"

# Both images run every test of tb_host_bridge, and the switch image adds
# the address table registers. The MDIO sweep runs on host_regs alone,
# because a frame takes 33 us and the full bridge simulates slowly. The three
# runs go side by side. A log without its PASS line fails like a FAIL line.
test-host-unit: host-lint
	@mkdir -p $(HOST_BUILD)
	@for run in image1 image2 mdio; do \
	    log=$(HOST_BUILD)/$$run.log; \
	    case $$run in \
	        mdio) top=tb_mdio_sweep; sources="$(MDIO_TB) $(filter rtl/host/%,$(HOST_RTL))"; params= ;; \
	        *) top=tb_host_bridge; sources="$(HOST_TB) $(HOST_RTL)"; params=-Ptb_host_bridge.IMAGE=$${run#image} ;; \
	    esac; \
	    { iverilog -g2012 -Wall -Wno-timescale $$params -s $$top -o $(HOST_BUILD)/$$run.vvp $$sources > $$log 2>&1 && \
	      timeout 600 vvp -n $(HOST_BUILD)/$$run.vvp +seed=$(HOST_SEED) >> $$log 2>&1; } & \
	done; \
	wait; \
	failed=0; \
	for run in image1 image2 mdio; do \
	    log=$(HOST_BUILD)/$$run.log; \
	    grep -E "^(PASS|FAIL)|error" $$log | head -20; \
	    if grep -q "^FAIL" $$log || ! grep -q "^PASS tb_" $$log; then \
	        echo "test-host-unit: $$run failed, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

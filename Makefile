# mbeya-llr top-level make file

BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/refmodel:$(CURDIR)/tools:$(PYTHONPATH)

TEST_TARGETS :=
LATE_TEST_TARGETS :=
BACKGROUND_TEST_TARGETS :=
MODEL_TARGETS :=

.PHONY: all test model results clean
all: test

include $(sort $(wildcard mk/*.mk))

# Every stage runs even after another fails, so that one report lists them
# all. tools/run_stages.py runs STAGE_LANES stages at once, the longest
# first, and prints each stage's log when it ends. The simulations inside
# the stages have processor-time limits, so a loaded machine slows them but
# does not fail them. test-tb-plants reuses the binary that test-tb builds.
STAGE_LOGS  := $(BUILD)/stages
STAGE_LANES ?= 6
STAGE_FIRST := test-tb-switch test-synth-switch test-tb test-synth test-planted test-host-unit \
               test-tb-harness test-xbar-unit test-rx-unit
ALL_STAGES  := $(filter $(STAGE_FIRST),$(BACKGROUND_TEST_TARGETS) $(TEST_TARGETS) $(LATE_TEST_TARGETS))
ALL_STAGES  := $(filter $(ALL_STAGES),$(STAGE_FIRST)) \
               $(filter-out $(STAGE_FIRST),$(BACKGROUND_TEST_TARGETS) $(TEST_TARGETS) $(LATE_TEST_TARGETS))

test:
	@$(PYTHON) tools/run_stages.py --logs $(STAGE_LOGS) --lanes $(STAGE_LANES) \
	    --after test-tb-plants:test-tb $(ALL_STAGES)

model: $(MODEL_TARGETS)
	@echo "make model: $(words $(MODEL_TARGETS)) models passed"

clean:
	rm -rf $(BUILD)/*

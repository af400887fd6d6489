# Planted faults: every active row of the fault table must be caught by its check

PLANTED_BUILD := $(BUILD)/planted
PLANTED_JOBS  ?= 8

BACKGROUND_TEST_TARGETS += test-planted
.PHONY: test-planted

test-planted:
	@mkdir -p $(PLANTED_BUILD)
	$(PYTHON) tools/plant_faults.py run --build $(PLANTED_BUILD) --jobs $(PLANTED_JOBS)

# Port-pair reference model, trace checker and error-rate table

REFMODEL_BUILD := $(BUILD)/refmodel
PAIR_STIMS     := $(sort $(wildcard tests/cases/pair_*.stim tests/cases/model_*.stim))
CHECKER_EDITED := $(sort $(shell grep -l '^\# expect --stamp ' tests/cases/checker_bad_*.trace))
CHECKER_BAD    := $(filter-out $(CHECKER_EDITED),$(sort $(wildcard tests/cases/checker_bad_*.trace)))

REFMODEL_KNOWN_MISSES :=

.PHONY: test-refmodel error-rates

test-refmodel:
	@mkdir -p $(REFMODEL_BUILD)
	$(PYTHON) -m llr regress --build $(REFMODEL_BUILD) \
	    $(if $(REFMODEL_KNOWN_MISSES),--known-miss $(REFMODEL_KNOWN_MISSES)) --bad $(CHECKER_BAD) -- $(PAIR_STIMS)
	$(PYTHON) -m llr badcases
	@failed=0; for trace in $(CHECKER_EDITED); do \
	    name=$$(basename $$trace .trace); \
	    stamp=$$(sed -n 's/^# expect --stamp \([a-z]*\): .*/\1/p' $$trace); \
	    expect=$$(sed -n 's/^# expect --stamp [a-z]*: //p' $$trace); \
	    $(PYTHON) tools/llr_check.py --stamp "$$stamp" tests/cases/$$name.stim $$trace \
	        > $(REFMODEL_BUILD)/$$name.check 2>&1; code=$$?; \
	    if [ -n "$$expect" ] && [ $$code -eq 1 ] && grep -qxF "FAIL $$expect" $(REFMODEL_BUILD)/$$name.check; then \
	        echo "pass $$name rejected: $$expect"; \
	    else \
	        echo "FAIL $$name: exit $$code, no 'FAIL $$expect' line"; failed=$$((failed + 1)); \
	    fi; \
	done; echo "edited bad traces: $$failed failures"; [ $$failed -eq 0 ]

# full table, outside CI
error-rates:
	@mkdir -p $(REFMODEL_BUILD)
	$(PYTHON) tools/error_rates.py --rst doc/spec/error_rates.rst \
	    --raw runs/refmodel/error_rates.md

TEST_TARGETS += test-refmodel

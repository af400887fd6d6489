# Line coverage of rtl/ by the two-card cases. Outside CI.

COVERAGE_BUILD      := $(BUILD)/coverage
COVERAGE_RUN        := $(PYTHON) tools/run_tb.py --top cards --coverage --build $(COVERAGE_BUILD)
COVERAGE_CASE_LIMIT ?= 480

# The case list comes from tb.mk, which is read after this file
COVERAGE_DATA = $(patsubst %,$(COVERAGE_BUILD)/%.coverage.dat,$(notdir $(basename $(TB_CASES))))

.PHONY: coverage

# A total under the target is printed as MISSED and does not fail the target.
# A failed case or a missing, empty or unreadable data file does. A listed
# miss of test-tb counts when it wrote its coverage data.
coverage:
	@test -n "$(TB_CASES)" || { echo "coverage: no case found"; exit 1; }
	@mkdir -p $(COVERAGE_BUILD)
	@$(COVERAGE_RUN) --build-only $(firstword $(TB_CASES))
	@rm -rf $(COVERAGE_BUILD)/*.verdict $(COVERAGE_BUILD)/*.coverage.dat $(COVERAGE_BUILD)/merged.* $(COVERAGE_BUILD)/annotated

	@printf '%s\n' $(TB_CASES) | xargs -P $(TB_JOBS) -I{} sh -c \
	    'case=$$(basename {} .stim); $(COVERAGE_RUN) --no-build --timeout $(COVERAGE_CASE_LIMIT) {} > $(COVERAGE_BUILD)/$$case.out 2>&1; \
	     echo $$? > $(COVERAGE_BUILD)/$$case.verdict'
	@failed=0; \
	for case in $(TB_CASES); do \
	    name=$$(basename $$case .stim); cat $(COVERAGE_BUILD)/$$name.out; \
	    known=0; for miss in $(TB_KNOWN_MISSES); do test $$miss = $$name && known=1; done; \
	    verdict=$$(cat $(COVERAGE_BUILD)/$$name.verdict 2>/dev/null); \
	    if [ "$$verdict" = 0 ]; then :; \
	    elif [ $$known = 1 ] && [ -s $(COVERAGE_BUILD)/$$name.coverage.dat ]; then echo "coverage: known miss $$name counted"; \
	    else failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0 || { echo "coverage: $$failed of $(words $(TB_CASES)) cases failed"; exit 1; }

	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_DATA)
	verilator_coverage --write-info $(COVERAGE_BUILD)/merged.info $(COVERAGE_BUILD)/merged.dat
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated --annotate-min 1 $(COVERAGE_BUILD)/merged.dat \
	    > $(COVERAGE_BUILD)/annotate.log
	$(PYTHON) tools/coverage_summary.py --uncovered --info $(COVERAGE_BUILD)/merged.info \
	    $(addprefix --case ,$(COVERAGE_DATA)) $(COVERAGE_BUILD)/merged.dat

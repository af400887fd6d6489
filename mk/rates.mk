# Full-length rate runs of one image on the two-card testbench, outside CI

RATES_IMAGE  ?= bridge
RATES_BUILD  := $(BUILD)/rates
RATES_RUNS   := clean ber
RATES_LIMIT  ?= 7200
RATES_JOBS   ?= 2
RATES_RUN    := $(PYTHON) tools/run_tb.py --build $(RATES_BUILD)

# The clean run must carry every port at line rate. The errored run pays for
# its replays, so only its loss and order are judged.
RATES_SHARE_clean := --min-share 0.99
RATES_SHARE_ber   :=

.PHONY: rates
rates:
	@test -n "$(filter $(RATES_IMAGE),bridge switch)" || { echo "rates: RATES_IMAGE is bridge or switch"; exit 1; }
	@$(PYTHON) tools/gen_rate_stim.py --check
	@mkdir -p $(RATES_BUILD)
	@$(RATES_RUN) --top cards --build-only tests/cases/rate_$(RATES_IMAGE)_clean.stim
	@rm -f $(RATES_BUILD)/rate_$(RATES_IMAGE)_*.verdict $(RATES_BUILD)/rate_$(RATES_IMAGE)_*.report
	@printf '%s\n' $(RATES_RUNS) | xargs -P $(RATES_JOBS) -I{} sh -c \
	    'case=rate_$(RATES_IMAGE)_{}; start=$$(date +%s); \
	     $(RATES_RUN) --top cards --no-build --timeout $(RATES_LIMIT) tests/cases/$$case.stim \
	         > $(RATES_BUILD)/$$case.out 2>&1; \
	     echo "$$? $$(( $$(date +%s) - start ))" > $(RATES_BUILD)/$$case.verdict'
	@failed=0; \
	for run in $(RATES_RUNS); do \
	    case=rate_$(RATES_IMAGE)_$$run; cat $(RATES_BUILD)/$$case.out; \
	    set -- $$(cat $(RATES_BUILD)/$$case.verdict 2>/dev/null) x 0; \
	    share=$$(test $$run = clean && echo "$(RATES_SHARE_clean)" || echo "$(RATES_SHARE_ber)"); \
	    $(PYTHON) tools/rate_report.py tests/cases/$$case.stim $(RATES_BUILD)/$$case.trace \
	        --check $(RATES_BUILD)/$$case.check --log $(RATES_BUILD)/$$case.log --wall $$2 $$share > $(RATES_BUILD)/$$case.report 2>&1; \
	    cat $(RATES_BUILD)/$$case.report; \
	    if [ "$$1" != 0 ]; then failed=$$((failed + 1)); echo "FAIL $$case: the run failed, so its figures are no result"; \
	    elif ! grep -q "^rate_report: PASS" $(RATES_BUILD)/$$case.report; then failed=$$((failed + 1)); fi; \
	done; \
	echo "rates $(RATES_IMAGE): $$(( $(words $(RATES_RUNS)) - failed )) of $(words $(RATES_RUNS)) runs passed"; \
	test $$failed -eq 0

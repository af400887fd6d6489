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
# all. Background stages (synthesis, one core each) start first and run
# beside the others; their output is printed when they end.
STAGE_LOGS := $(BUILD)/stages

test:
	@mkdir -p $(STAGE_LOGS); rm -f $(STAGE_LOGS)/*.status; \
	for stage in $(BACKGROUND_TEST_TARGETS); do \
	    ( start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$stage > $(STAGE_LOGS)/$$stage.log 2>&1; then status=0; else status=1; fi; \
	      echo "$$status $$(( $$(date +%s) - start ))" > $(STAGE_LOGS)/$$stage.status ) & \
	done; \
	passed=0; failed=0; failed_names=""; \
	for stage in $(TEST_TARGETS) $(LATE_TEST_TARGETS); do \
	    echo "=== $$stage"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); failed_names="$$failed_names $$stage"; fi; \
	    echo "=== $$stage took $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	for stage in $(BACKGROUND_TEST_TARGETS); do \
	    echo "=== $$stage (background)"; cat $(STAGE_LOGS)/$$stage.log; \
	    if [ -f $(STAGE_LOGS)/$$stage.status ] && [ "$$(cut -d' ' -f1 $(STAGE_LOGS)/$$stage.status)" = 0 ]; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); failed_names="$$failed_names $$stage"; fi; \
	    echo "=== $$stage took $$(cut -d' ' -f2 $(STAGE_LOGS)/$$stage.status 2>/dev/null || echo '?') s"; \
	done; \
	test -z "$$failed_names" || echo "failed stages:$$failed_names"; \
	echo "stages: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

model: $(MODEL_TARGETS)
	@echo "make model: $(words $(MODEL_TARGETS)) models passed"

clean:
	rm -rf $(BUILD)/*

# the testbench in the four-state simulator: every run, from unknown register values

POPPY_DIR ?= $(BUILD)/bench4
POPPY_SEED ?= 1
POPPY_THREADS ?= 4
POPPY_TESTS ?= $(BENCH_TESTS)

.PHONY: bench-4state

$(POPPY_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-4state: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/logs
	@status=0; \
	for test in $(POPPY_TESTS); do \
	  log=$(POPPY_DIR)/logs/$$test.log; \
	  if poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
	       +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	     && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

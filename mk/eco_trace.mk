# port traces of each ECO netlist against its revision's released netlist,
# with the patched testbench and cases on both

ECO_TRACE_DIR ?= $(BUILD)/eco_trace
ECO_TRACE_TESTS ?= axi lite drop handover reset_core reset_lite reset_both
ECO_TRACE_RELEASE_MISSES := lite drop handover
ECO_TRACE_A_RELEASE ?= $(BUILD)/kvpu_top/final/kvpu_top.v
ECO_TRACE_A_ECO ?= $(BUILD)/kvpu_top_m1/final/kvpu_top.v
ECO_TRACE_B_RELEASE ?= $(BUILD)/kvpu_top_revb/final/kvpu_top.v
ECO_TRACE_B_ECO ?= $(BUILD)/kvpu_top_revb_m1/final/kvpu_top.v

.PHONY: eco-trace-compare eco-trace-compare-a eco-trace-compare-b test-eco-trace-compare

# bad cases, one run each, and two runs whose differences are all allowed
ECO_TRACE_BAD := tests/cases/eco_trace_bad
ECO_TRACE_BAD_RUNS := allowed other_register no_drop after_clear after_reset handshake other_bit irq_no_drop bench_fail cut_short missing \
  handover no_handover not_last status_late status_queued status_fast status_released idle_early idle_fast idle_eco \
  idle_other_bit idle_after_clear idle_after_reset irq_early irq_eco

test-eco-trace-compare:
	@mkdir -p $(ECO_TRACE_DIR)
	@if python3 scripts/eco_trace_compare.py --release $(ECO_TRACE_BAD)/release --eco $(ECO_TRACE_BAD)/eco \
	     --tests "$(ECO_TRACE_BAD_RUNS)" > $(ECO_TRACE_DIR)/bad.out 2>&1; then \
	  cat $(ECO_TRACE_DIR)/bad.out; echo "FAIL test-eco-trace-compare: the bad traces passed"; exit 1; fi
	@grep '^FAIL' $(ECO_TRACE_DIR)/bad.out > $(ECO_TRACE_DIR)/bad.fails || true
	@diff -u $(ECO_TRACE_BAD)/expected_failures.txt $(ECO_TRACE_DIR)/bad.fails \
	  || { echo "FAIL test-eco-trace-compare: the check failed otherwise than expected"; exit 1; }
	@echo "PASS test-eco-trace-compare: the check failed on $(ECO_TRACE_BAD) as expected"

# $(1) revision
define eco_trace_compare
python3 scripts/eco_trace_compare.py --release $(ECO_TRACE_DIR)/$(1)/release --eco $(ECO_TRACE_DIR)/$(1)/eco \
  --tests "$(ECO_TRACE_TESTS)" --release-misses "$(ECO_TRACE_RELEASE_MISSES)" --report $(ECO_TRACE_DIR)/$(1)/compare.rpt
endef

# The runs of both netlists are all made before the comparison, so a failed
# run still leaves the other side's traces to look at.
eco-trace-compare-a: test-eco-trace-compare
	@status=0; \
	$(MAKE) --no-print-directory eco-traces-a-release || status=1; \
	$(MAKE) --no-print-directory eco-traces-a-eco || status=1; \
	$(call eco_trace_compare,a) || status=1; \
	exit $$status

eco-trace-compare-b: test-eco-trace-compare
	@status=0; \
	$(MAKE) --no-print-directory eco-traces-b-release || status=1; \
	$(MAKE) --no-print-directory eco-traces-b-eco || status=1; \
	$(call eco_trace_compare,b) || status=1; \
	exit $$status

eco-trace-compare: eco-trace-compare-a eco-trace-compare-b

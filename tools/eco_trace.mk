# port and reset traces of the patched testbench on one top netlist, for the
# ECO's trace comparison (mk/eco_trace.mk)

# Each revision writes its own copy of the renamed cell models, so that the
# comparisons of both revisions can run at once.
ECO_TRACE_CELLS = $(ASAP7_CELL_SOURCES) $(abspath $(GATESIM_DIR))/cells/asap7_L.v \
  $(abspath $(GATESIM_DIR))/cells/asap7_SL.v $(addprefix $(abspath $(ECO_SRC))/,$(GATESIM_MODELS))

# A run counts when it reaches the testbench's own end, with or without failed
# checks, since the released netlist must fail the patched drop and lite
# tests. A time-out, a crash or a run stopped early writes no line to runs.txt
# and fails the target.
# $(1) folder under ECO_TRACE_DIR, $(2) top netlist
define eco_traces
dir=$(abspath $(ECO_TRACE_DIR))/$(1); rm -rf $$dir; mkdir -p $$dir/logs; \
for file in $(2) $(GATESIM_CLUSTER_NETLIST) $(ASAP7_CELL_SOURCES) \
    $(addprefix $(ECO_SRC)/,$(GATESIM_MODELS) tb/kvpu_tb.sv tb/port_trace.sv tb/reset_trace.sv); do \
  [ -f $$file ] || { echo "FAIL eco-traces $(1): $$file is missing"; exit 1; }; \
done; \
$(gatesim_cells); \
: > $$dir/runs.txt; status=0; \
for test in $(ECO_TRACE_TESTS); do \
  log=$$dir/logs/$$test.log; start=$$(date +%s.%N); code=0; \
  (cd $(ECO_SRC) && timeout $(GATESIM_TIMEOUT) poppy sim tb/kvpu_tb.sv tb/port_trace.sv tb/reset_trace.sv \
    $(abspath $(2)) $(abspath $(GATESIM_CLUSTER_NETLIST)) $(ECO_TRACE_CELLS) \
    -nospecify --top kvpu_tb --seed $(GATESIM_SEED) --threads $(POPPY_THREADS) \
    +test=$$test +period_ns=$(BENCH_PERIOD_NS) +irq_wait_full \
    +trace_ports=$$dir/$$test.trace +trace_resets=$$dir/$$test.resets) > $$log 2>&1 || code=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  summary=$$(grep -m1 -E '^SUMMARY test [a-z_]+: [0-9]+ checks, [0-9]+ failed, [0-9]+ operations' $$log || true); \
  if [ $$code -eq 0 ] && [ -n "$$summary" ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    verdict=pass; \
  elif { [ $$code -eq 0 ] || [ $$code -eq 1 ]; } && [ -n "$$summary" ] && grep -q -E '^BENCH FAIL [0-9]+ of [0-9]+ checks failed' $$log; then \
    verdict=fail; \
  else \
    tail -n 5 $$log; echo "FAIL eco-traces $(1) $$test: exit $$code after $$seconds s, the testbench did not reach its end (see $$log)"; \
    status=1; continue; \
  fi; \
  echo "$$test $$verdict $$seconds" >> $$dir/runs.txt; \
  echo "eco-traces $(1) $$test: bench $$verdict, $$(wc -l < $$dir/$$test.trace) trace lines (simulation $$seconds s)"; \
done; \
exit $$status
endef

.PHONY: eco-traces-a-release eco-traces-a-eco eco-traces-b-release eco-traces-b-eco

eco-traces-a-release eco-traces-a-eco: GATESIM_DIR = $(ECO_TRACE_DIR)/a
eco-traces-b-release eco-traces-b-eco: GATESIM_DIR = $(ECO_TRACE_DIR)/b

eco-traces-a-release: eco-cases
	@$(call eco_traces,a/release,$(ECO_TRACE_A_RELEASE))

eco-traces-a-eco: eco-cases
	@$(call eco_traces,a/eco,$(ECO_TRACE_A_ECO))

eco-traces-b-release: eco-cases
	@$(call eco_traces,b/release,$(ECO_TRACE_B_RELEASE))

eco-traces-b-eco: eco-cases
	@$(call eco_traces,b/eco,$(ECO_TRACE_B_ECO))

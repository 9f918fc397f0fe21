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

# gate-level runs of the routed netlists: scan shift through every chain, and
# reset from unknown register values

GATESIM_DIR ?= $(BUILD)/gatesim
GATESIM_SEED ?= 1
GATESIM_TIMEOUT ?= 1800
GATESIM_PYTHON ?= python3
GATESIM_CLUSTER_NETLIST ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.v
GATESIM_CLUSTER_CHAINS ?= $(BUILD)/kvpu_cluster/reports/asap7/kvpu_cluster/base/3_scan_chains.rpt
GATESIM_TOP_NETLIST ?= $(BUILD)/kvpu_top/final/kvpu_top.v
GATESIM_TOP_CHAINS ?= $(BUILD)/kvpu_top/reports/asap7/kvpu_top/base/3_scan_chains.rpt
GATESIM_CLUSTER_ORDER := u_cluster0,u_cluster1,u_cluster2,u_cluster3

ASAP7_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_CELL_SOURCES = $(addprefix $(ASAP7_CELL_MODELS)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
GATESIM_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
GATESIM_CELLS = $(ASAP7_CELL_SOURCES) $(GATESIM_DIR)/cells/asap7_L.v $(GATESIM_DIR)/cells/asap7_SL.v $(GATESIM_MODELS)

.PHONY: scan-shift-cluster scan-shift-top scan-shift-bad reset-x-cluster reset-x-top reset-x-bad

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# logic, so renamed copies of the models stand in for them, without the kit's
# clock gate, whose LVT model comes from tb/models.
define gatesim_cells
mkdir -p $(GATESIM_DIR)/cells; \
for vt in L SL; do \
  cat $(ASAP7_CELL_SOURCES) | awk '/^module ICGx2_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' \
    | sed -E "s/^module ([A-Za-z0-9]+)_ASAP7_75t_R([ (;])/module \1_ASAP7_75t_$$vt\2/" > $(GATESIM_DIR)/cells/asap7_$$vt.v; \
done
endef

# $(1) run, $(2) testbench module, $(3) netlists, $(4) other files the run needs, $(5) simulator arguments
define gatesim_run
dir=$(GATESIM_DIR)/$(1); mkdir -p $$dir; \
for file in $(3) $(4) $(ASAP7_CELL_SOURCES) $(GATESIM_MODELS) tb/$(2).sv; do \
  [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; \
done; \
$(gatesim_cells); \
start=$$(date +%s.%N); code=0; \
timeout $(GATESIM_TIMEOUT) poppy sim tb/$(2).sv $(3) $(GATESIM_CELLS) -nospecify --top $(2) \
  --seed $(GATESIM_SEED) --threads $(POPPY_THREADS) $(5) > $$dir/sim.log 2>&1 || code=$$?; \
seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
grep -E '^(chain [0-9]+ |unknown |payload |op_ready |lite ready )' $$dir/sim.log || true; \
if [ $$code -eq 0 ] && grep -q -E '^(scan shift|reset x) PASS' $$dir/sim.log && ! grep -q FAIL $$dir/sim.log; then \
  echo "PASS $(1): $$(sed -n -E 's/^(scan shift|reset x) PASS: //p' $$dir/sim.log) (simulation $$seconds s)"; \
elif [ $$code -eq 124 ]; then \
  echo "FAIL $(1): time-out after $(GATESIM_TIMEOUT) s (see $$dir/sim.log)"; exit 1; \
elif grep -q -E '(scan shift|reset x) FAIL' $$dir/sim.log; then \
  echo "FAIL $(1): $$(grep -h -o -E '(scan shift|reset x) FAIL.*' $$dir/sim.log | head -n 1 | sed -E 's/^(scan shift|reset x) FAIL:? ?//') (simulation $$seconds s, see $$dir/sim.log)"; exit 1; \
else \
  tail -n 20 $$dir/sim.log; echo "FAIL $(1): simulator exit $$code with no result (see $$dir/sim.log)"; exit 1; \
fi
endef

# $(1) run, $(2) top module, $(3) netlists, $(4) MODULE=report pairs, $(5) block order, $(6) simulator arguments
define gatesim_scan
dir=$(GATESIM_DIR)/$(1); mkdir -p $$dir; \
for file in $(3) $(foreach pair,$(4),$(lastword $(subst =, ,$(pair)))) $(ASAP7_CELL_SOURCES) $(GATESIM_MODELS); do \
  [ -f $$file ] || { echo "FAIL $(1): $$file is missing"; exit 1; }; \
done; \
rm -f $$dir/chains.f; \
if ! $(GATESIM_PYTHON) scripts/scan_shift.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --report ,$(4)) \
     $(if $(5),--order $(5)) --cells $(ASAP7_CELL_SOURCES) $(GATESIM_MODELS) --plusargs $$dir/chains.f > $$dir/chains.log 2>&1; then \
  cat $$dir/chains.log; echo "FAIL $(1): the chains traced in the netlist do not match (see $$dir/chains.log)"; exit 1; \
fi; \
cat $$dir/chains.log; \
$(call gatesim_run,$(1),scan_shift_tb,$(3),$$dir/chains.f,-f $$dir/chains.f $(6))
endef

scan-shift-cluster:
	@$(call gatesim_scan,scan-shift-cluster,kvpu_cluster,$(GATESIM_CLUSTER_NETLIST),kvpu_cluster=$(GATESIM_CLUSTER_CHAINS))

scan-shift-top:
	@$(call gatesim_scan,scan-shift-top,kvpu_top,$(GATESIM_TOP_NETLIST) $(GATESIM_CLUSTER_NETLIST),kvpu_top=$(GATESIM_TOP_CHAINS) kvpu_cluster=$(GATESIM_CLUSTER_CHAINS),$(GATESIM_CLUSTER_ORDER),-D GATE_TOP)

reset-x-cluster:
	@$(call gatesim_run,reset-x-cluster,reset_x_tb,$(GATESIM_CLUSTER_NETLIST))

reset-x-top:
	@$(call gatesim_run,reset-x-top,reset_x_tb,$(GATESIM_TOP_NETLIST) $(GATESIM_CLUSTER_NETLIST),,-D GATE_TOP)

# Each check must fail on its bad case, and for the expected reason: the
# chain and hookup faults are found in the netlist, the enable and clock
# faults only in simulation, and the reset fault as one unknown valid.
SCAN_BAD_CASE := tests/cases/scan_shift_bad
RESET_BAD_CASE := tests/cases/reset_x_bad

scan-shift-bad:
	@mkdir -p $(GATESIM_DIR)
	@if ( $(call gatesim_scan,scan-shift-bad-chains,kvpu_cluster,$(SCAN_BAD_CASE)/chains.v,kvpu_cluster=$(SCAN_BAD_CASE)/chains.rpt) ) \
	     > $(GATESIM_DIR)/scan-shift-bad-chains.out 2>&1; then \
	  cat $(GATESIM_DIR)/scan-shift-bad-chains.out; echo "FAIL scan-shift-bad: chains.v passed"; exit 1; fi
	@if ( $(call gatesim_scan,scan-shift-bad-top,kvpu_top,$(SCAN_BAD_CASE)/top.v $(SCAN_BAD_CASE)/enable.v,kvpu_top=$(SCAN_BAD_CASE)/top.rpt kvpu_cluster=$(SCAN_BAD_CASE)/enable.rpt,$(GATESIM_CLUSTER_ORDER),-D GATE_TOP) ) \
	     > $(GATESIM_DIR)/scan-shift-bad-top.out 2>&1; then \
	  cat $(GATESIM_DIR)/scan-shift-bad-top.out; echo "FAIL scan-shift-bad: top.v passed"; exit 1; fi
	@if ( $(call gatesim_scan,scan-shift-bad-enable,kvpu_cluster,$(SCAN_BAD_CASE)/enable.v,kvpu_cluster=$(SCAN_BAD_CASE)/enable.rpt) ) \
	     > $(GATESIM_DIR)/scan-shift-bad-enable.out 2>&1; then \
	  cat $(GATESIM_DIR)/scan-shift-bad-enable.out; echo "FAIL scan-shift-bad: enable.v passed"; exit 1; fi
	@{ grep -h '^FAIL kvpu_' $(GATESIM_DIR)/scan-shift-bad-chains.out $(GATESIM_DIR)/scan-shift-bad-top.out || true; \
	   grep -o -E '^chain [0-9]+ FAIL' $(GATESIM_DIR)/scan-shift-bad-enable.out || true; } > $(GATESIM_DIR)/scan-shift-bad.fails
	@diff -u $(SCAN_BAD_CASE)/expected_failures.txt $(GATESIM_DIR)/scan-shift-bad.fails \
	  || { echo "FAIL scan-shift-bad: the check failed otherwise than expected"; exit 1; }
	@echo "PASS scan-shift-bad: the scan check failed on the three bad netlists as expected"

reset-x-bad:
	@mkdir -p $(GATESIM_DIR)
	@if ( $(call gatesim_run,reset-x-bad,reset_x_tb,$(RESET_BAD_CASE)/kvpu_cluster.v) ) > $(GATESIM_DIR)/reset-x-bad.out 2>&1; then \
	  cat $(GATESIM_DIR)/reset-x-bad.out; echo "FAIL reset-x-bad: the bad netlist passed"; exit 1; fi
	@sed -n -E 's/^unknown ([a-z_]+) .*/\1/p' $(GATESIM_DIR)/reset-x-bad.out | sort -u > $(GATESIM_DIR)/reset-x-bad.fails
	@diff -u $(RESET_BAD_CASE)/expected_failures.txt $(GATESIM_DIR)/reset-x-bad.fails \
	  || { echo "FAIL reset-x-bad: the check failed otherwise than expected"; exit 1; }
	@echo "PASS reset-x-bad: the reset check found $$(paste -s -d ' ' $(GATESIM_DIR)/reset-x-bad.fails) unknown, as expected"

# port traces of the testbench on the routed top, one file a run, for the
# latency comparison of two netlists (mk/revb.mk); the monitor is bound in only
# here, so the bench's own runs are unchanged
TRACE_TESTS ?= axi lite
TRACE_DIR ?= $(BUILD)/port_trace
TRACE_REVA_NETLIST ?= $(GATESIM_TOP_NETLIST)
TRACE_REVB_NETLIST ?= $(BUILD)/kvpu_top_revb/final/kvpu_top.v

# $(1) folder under TRACE_DIR, $(2) top netlist
define port_traces
dir=$(TRACE_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/logs; \
for file in $(2) $(GATESIM_CLUSTER_NETLIST) $(ASAP7_CELL_SOURCES) $(GATESIM_MODELS); do \
  [ -f $$file ] || { echo "FAIL port-traces-$(1): $$file is missing"; exit 1; }; \
done; \
$(gatesim_cells); \
status=0; \
for test in $(TRACE_TESTS); do \
  log=$$dir/logs/$$test.log; \
  start=$$(date +%s.%N); code=0; \
  timeout $(GATESIM_TIMEOUT) poppy sim tb/kvpu_tb.sv tb/port_trace.sv $(2) $(GATESIM_CLUSTER_NETLIST) $(GATESIM_CELLS) \
    -nospecify --top kvpu_tb --seed $(GATESIM_SEED) --threads $(POPPY_THREADS) \
    +test=$$test +period_ns=$(BENCH_PERIOD_NS) +trace_ports=$$dir/$$test.trace > $$log 2>&1 || code=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
     && tail -n 1 $$dir/$$test.trace | grep -q ' end$$'; then \
    echo "PASS port-traces-$(1) $$test: $$(wc -l < $$dir/$$test.trace) trace lines (simulation $$seconds s)"; \
  else \
    tail -n 5 $$log; echo "FAIL port-traces-$(1) $$test: exit $$code, no passing run with a whole trace (see $$log)"; status=1; \
  fi; \
done; \
exit $$status
endef

.PHONY: port-traces-reva port-traces-revb

port-traces-reva:
	@$(call port_traces,reva,$(TRACE_REVA_NETLIST))

port-traces-revb:
	@$(call port_traces,revb,$(TRACE_REVB_NETLIST))

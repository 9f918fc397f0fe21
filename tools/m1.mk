# revision A's metal-only ECO for ERROR bit 5: spare cells of the routed top
# are wired in by laypnr, then the final report and the GDS of the stock flow
# run in a work folder of its own

M1_WORK ?= $(KVPU_ROOT)/build/kvpu_top_m1
M1_RESULTS = $(M1_WORK)/results/asap7/kvpu_top/base
M1_REPORTS = $(M1_WORK)/reports/asap7/kvpu_top/base
M1_LOGS = $(M1_WORK)/logs/eco
M1_STAMPS = $(M1_WORK)/stamps
M1_FINAL = $(M1_WORK)/final
M1_START = $(kvpu_top_RESULTS)/6_final.odb

M1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(kvpu_top_ROUTE_CONFIG) WORK_HOME=$(M1_WORK) KVPU_ROOT=$(KVPU_ROOT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) OR_SEED=$(PNR_SEED) PNR_SEED=$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$(abspath $(kvpu_top_NETLIST)) SDC_FILE=$(abspath $(kvpu_top_SDC)) $(kvpu_top_EXTRA)

# The start is the released top's routed database, which a metal-only change
# must not rebuild, so the rule follows the file's content and not the
# layout's stamps. A missing database stops the rule.
$(M1_STAMPS)/eco.hash: pnr-always
	@[ -f $(M1_START) ] || { echo "eco-m1: no routed top at $(M1_START)"; exit 1; }
	$(call pnr_stamp,$@,$(M1_START) $(KVPU_ROOT)/flow/eco/m1.tcl $(kvpu_top_SDC),$(kvpu_top_SETTINGS))

$(M1_STAMPS)/eco.done: $(M1_STAMPS)/eco.hash
	rm -rf $(M1_WORK)/results $(M1_WORK)/reports $(M1_WORK)/logs $(M1_FINAL)
	mkdir -p $(M1_RESULTS) $(M1_REPORTS) $(M1_LOGS)
	$(M1_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
	  | sed -E 's/^([A-Z_]+): (.*)/export \1="\2"/' > $(M1_LOGS)/settings.sh
	. $(M1_LOGS)/settings.sh && ECO_DB_IN=$(M1_START) ECO_DB_OUT=$(M1_RESULTS)/6_1_fill.odb \
	  ECO_SDC=$(abspath $(kvpu_top_SDC)) ECO_DRC_REPORT=$(M1_REPORTS)/6_eco_drc_m1.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/eco/m1.tcl \
	  2>&1 | tee $(M1_LOGS)/m1.log
	cp $(kvpu_top_RESULTS)/5_route.sdc $(kvpu_top_RESULTS)/6_1_fill.sdc $(M1_RESULTS)/
	$(M1_ORFS) do-6_final.sdc do-6_report
	$(M1_ORFS) do-gds
	mkdir -p $(M1_FINAL)
	cp $(M1_RESULTS)/6_final.def $(M1_FINAL)/kvpu_top.def
	cp $(M1_RESULTS)/6_final.gds $(M1_FINAL)/kvpu_top.gds
	cp $(M1_RESULTS)/6_final.v $(M1_FINAL)/kvpu_top.v
	cp $(M1_RESULTS)/6_final.spef $(M1_FINAL)/kvpu_top.spef
	touch $@

.PHONY: eco-m1
eco-m1: $(M1_STAMPS)/eco.done

# The patched bench in poppy on the ECO netlist, with the routed cluster, from
# unknown register values. The drop test must first fail on the released
# netlist, which lacks ERROR bit 5.
M1_GATE_DIR ?= $(BUILD)/gatesim_m1
M1_GATE_TESTS ?= $(BENCH_TESTS) drop
M1_GATE_CELLS = $(ASAP7_CELL_SOURCES) $(abspath $(M1_GATE_DIR))/cells/asap7_L.v $(abspath $(M1_GATE_DIR))/cells/asap7_SL.v \
  $(addprefix $(abspath $(ECO_SRC))/,$(GATESIM_MODELS))

# $(1) run name, $(2) top netlist, $(3) test
define m1_gate_run
log=$(abspath $(M1_GATE_DIR))/logs/$(1).$(3).log; code=0; \
(cd $(ECO_SRC) && timeout $(GATESIM_TIMEOUT) poppy sim tb/kvpu_tb.sv $(abspath $(2)) $(abspath $(GATESIM_CLUSTER_NETLIST)) \
  $(M1_GATE_CELLS) -nospecify --top kvpu_tb --seed $(GATESIM_SEED) --threads $(POPPY_THREADS) \
  +test=$(3) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || code=$$?; \
if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
elif [ $$code -eq 0 ] || [ $$code -eq 1 ] && grep -q '^BENCH FAIL' $$log; then result=fail; \
else tail -n 5 $$log; echo "FAIL eco-m1-gatesim $(1) $(3): simulator exit $$code with no verdict (see $$log)"; exit 1; fi
endef

.PHONY: eco-m1-gatesim
eco-m1-gatesim: GATESIM_DIR = $(M1_GATE_DIR)
eco-m1-gatesim: $(M1_STAMPS)/eco.done eco-cases
	@rm -rf $(M1_GATE_DIR); mkdir -p $(M1_GATE_DIR)/logs
	@$(gatesim_cells)
	@$(call m1_gate_run,released,$(kvpu_top_FINAL)/kvpu_top.v,drop); \
	[ $$result = fail ] || { echo "FAIL eco-m1-gatesim: the drop test passed the released netlist"; exit 1; }; \
	echo "PASS eco-m1-gatesim: the drop test fails on the released netlist: $$(grep -m1 '^SUMMARY' $$log)"
	@status=0; for test in $(M1_GATE_TESTS); do \
	  $(call m1_gate_run,m1,$(M1_FINAL)/kvpu_top.v,$$test); \
	  echo "$$result $$test: $$(grep -m1 '^SUMMARY' $$log)"; [ $$result = pass ] || status=1; \
	done; exit $$status

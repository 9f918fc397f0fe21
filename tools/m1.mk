# the metal-only ECO on the routed top of each revision: spare cells of the
# released database are wired in by laypnr, first for ERROR bit 5 (m1.tcl)
# and then for the STATUS bit 5 hold (m2.tcl), each in a session of its own;
# the final report and the GDS of the stock flow run in a work folder of its own

M1_ORFS_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(kvpu_top_ROUTE_CONFIG) KVPU_ROOT=$(KVPU_ROOT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) OR_SEED=$(PNR_SEED) PNR_SEED=$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$(abspath $(kvpu_top_NETLIST)) SDC_FILE=$(abspath $(kvpu_top_SDC)) $(kvpu_top_EXTRA)

# $(1) revision (a or b), $(2) work folder, $(3) the released revision's
# results folder, $(4) target suffix
define m1_stage
M1_WORK_$(1) ?= $$(KVPU_ROOT)/build/$(2)
M1_RESULTS_$(1) = $$(M1_WORK_$(1))/results/asap7/kvpu_top/base
M1_REPORTS_$(1) = $$(M1_WORK_$(1))/reports/asap7/kvpu_top/base
M1_LOGS_$(1) = $$(M1_WORK_$(1))/logs/eco
M1_STAMPS_$(1) = $$(M1_WORK_$(1))/stamps
M1_FINAL_$(1) = $$(M1_WORK_$(1))/final
M1_START_$(1) = $(3)/6_final.odb
M1_ORFS_$(1) = $$(MAKE) --no-print-directory $$(M1_ORFS_ARGS) WORK_HOME=$$(M1_WORK_$(1))

# The start is the released revision's routed database, which a metal-only
# change must not rebuild, so the rule follows the file's content and not
# the layout's stamps. A missing database stops the rule.
$$(M1_STAMPS_$(1))/eco.hash: pnr-always
	@[ -f $$(M1_START_$(1)) ] || { echo "eco-m1$(4): no routed top at $$(M1_START_$(1))"; exit 1; }
	$$(call pnr_stamp,$$@,$$(M1_START_$(1)) $$(KVPU_ROOT)/flow/eco/m1.tcl $$(KVPU_ROOT)/flow/eco/m2.tcl $$(kvpu_top_SDC),$$(kvpu_top_SETTINGS))

$$(M1_STAMPS_$(1))/eco.done: $$(M1_STAMPS_$(1))/eco.hash
	rm -rf $$(M1_WORK_$(1))/results $$(M1_WORK_$(1))/reports $$(M1_WORK_$(1))/logs $$(M1_FINAL_$(1))
	mkdir -p $$(M1_RESULTS_$(1)) $$(M1_REPORTS_$(1)) $$(M1_LOGS_$(1))
	$$(M1_ORFS_$(1)) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR \
	  | sed -E 's/^([A-Z_]+): (.*)/export \1="\2"/' > $$(M1_LOGS_$(1))/settings.sh
	. $$(M1_LOGS_$(1))/settings.sh && ECO_DB_IN=$$(M1_START_$(1)) ECO_DB_OUT=$$(M1_RESULTS_$(1))/6_1_fill_m1.odb \
	  ECO_SDC=$$(abspath $$(kvpu_top_SDC)) ECO_DRC_REPORT=$$(M1_REPORTS_$(1))/6_eco_drc_m1.rpt \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/m1.tcl \
	  2>&1 | tee $$(M1_LOGS_$(1))/m1.log; exit $$$${PIPESTATUS[0]}
	. $$(M1_LOGS_$(1))/settings.sh && ECO_DB_IN=$$(M1_RESULTS_$(1))/6_1_fill_m1.odb ECO_DB_OUT=$$(M1_RESULTS_$(1))/6_1_fill.odb \
	  ECO_SDC=$$(abspath $$(kvpu_top_SDC)) ECO_DRC_REPORT=$$(M1_REPORTS_$(1))/6_eco_drc_m2.rpt \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/m2.tcl \
	  2>&1 | tee $$(M1_LOGS_$(1))/m2.log; exit $$$${PIPESTATUS[0]}
	cp $(3)/5_route.sdc $(3)/6_1_fill.sdc $$(M1_RESULTS_$(1))/
	$$(M1_ORFS_$(1)) do-6_final.sdc do-6_report
	$$(M1_ORFS_$(1)) do-gds
	mkdir -p $$(M1_FINAL_$(1))
	cp $$(M1_RESULTS_$(1))/6_final.def $$(M1_FINAL_$(1))/kvpu_top.def
	cp $$(M1_RESULTS_$(1))/6_final.gds $$(M1_FINAL_$(1))/kvpu_top.gds
	cp $$(M1_RESULTS_$(1))/6_final.v $$(M1_FINAL_$(1))/kvpu_top.v
	cp $$(M1_RESULTS_$(1))/6_final.spef $$(M1_FINAL_$(1))/kvpu_top.spef
	touch $$@

.PHONY: eco-m1$(4)
eco-m1$(4): $$(M1_STAMPS_$(1))/eco.done
endef

$(eval $(call m1_stage,a,kvpu_top_m1,$$(kvpu_top_RESULTS),))
$(eval $(call m1_stage,b,kvpu_top_revb_m1,$$(REVB_RESULTS),-revb))

# The patched bench in poppy on each ECO netlist, with the routed cluster,
# from unknown register values. The drop and handover tests must first fail
# on the released netlist, which lacks ERROR bit 5 and the STATUS bit 5 hold.
M1_GATE_DIR ?= $(BUILD)/gatesim_m1
M1_GATE_TESTS ?= $(BENCH_TESTS) drop handover
M1_GATE_RELEASE_MISSES := drop handover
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

# $(1) revision, $(2) released netlist, $(3) ECO netlist
define m1_gate_pair
@for test in $(M1_GATE_RELEASE_MISSES); do \
  $(call m1_gate_run,released-$(1),$(2),$$test); \
  [ $$result = fail ] || { echo "FAIL eco-m1-gatesim $(1): the $$test test passed the released netlist"; exit 1; }; \
  echo "PASS eco-m1-gatesim $(1): the $$test test fails on the released netlist: $$(grep -m1 '^SUMMARY test' $$log)"; \
done
@log=$(abspath $(M1_GATE_DIR))/logs/released-$(1).handover.log; \
for case in $(ECO_HANDOVER_CASES); do \
  grep -Eq "^SUMMARY handover $$case: [0-9]+ checks, [1-9][0-9]* failed$$" $$log \
    || { echo "FAIL eco-m1-gatesim $(1): handover $$case did not fail on the released netlist"; exit 1; }; \
done; \
echo "PASS eco-m1-gatesim $(1): every handover sub-case fails on the released netlist ($(ECO_HANDOVER_CASES))"
@status=0; for test in $(M1_GATE_TESTS); do \
  $(call m1_gate_run,m1-$(1),$(3),$$test); \
  echo "$$result $(1) $$test: $$(grep -m1 '^SUMMARY test' $$log)"; [ $$result = pass ] || status=1; \
done; exit $$status
endef

.PHONY: eco-m1-gatesim eco-m1-gatesim-revb
eco-m1-gatesim eco-m1-gatesim-revb: GATESIM_DIR = $(M1_GATE_DIR)

eco-m1-gatesim: $(M1_STAMPS_a)/eco.done eco-cases
	@rm -rf $(M1_GATE_DIR)/logs/*-a.*; mkdir -p $(M1_GATE_DIR)/logs
	@$(gatesim_cells)
	$(call m1_gate_pair,a,$(kvpu_top_FINAL)/kvpu_top.v,$(M1_FINAL_a)/kvpu_top.v)

eco-m1-gatesim-revb: $(M1_STAMPS_b)/eco.done eco-cases
	@rm -rf $(M1_GATE_DIR)/logs/*-b.*; mkdir -p $(M1_GATE_DIR)/logs
	@$(gatesim_cells)
	$(call m1_gate_pair,b,$(REVB_FINAL)/kvpu_top.v,$(M1_FINAL_b)/kvpu_top.v)

# The handover test at gate level on a top from before the STATUS bit 5 hold,
# such as a grade top built at an earlier commit: BEFORE_TOP names its routed
# netlist and BEFORE_CLUSTER the cluster's. Every sub-case must fail, and only
# by an early idle interrupt; the run fails if a netlist is missing.
BEFORE_TOP ?=
BEFORE_CLUSTER ?=
BEFORE_NAME ?= before
.PHONY: eco-gatesim-before
eco-gatesim-before: GATESIM_DIR = $(M1_GATE_DIR)
eco-gatesim-before: GATESIM_CLUSTER_NETLIST = $(BEFORE_CLUSTER)
eco-gatesim-before: eco-cases
	@for file in "$(BEFORE_TOP)" "$(BEFORE_CLUSTER)"; do \
	  [ -n "$$file" ] && [ -f "$$file" ] || { echo "FAIL eco-gatesim-before: no netlist at '$$file'"; exit 1; }; done
	@mkdir -p $(M1_GATE_DIR)/logs; rm -f $(M1_GATE_DIR)/logs/$(BEFORE_NAME).handover.log
	@$(gatesim_cells)
	@$(call m1_gate_run,$(BEFORE_NAME),$(BEFORE_TOP),handover); \
	[ $$result = fail ] || { echo "FAIL eco-gatesim-before $(BEFORE_NAME): the handover test passed $(BEFORE_TOP)"; exit 1; }; \
	status=0; \
	for case in $(ECO_HANDOVER_CASES); do \
	  line=$$(grep -E "^SUMMARY handover $$case: " $$log || true); \
	  echo "$$line" | grep -Eq "^SUMMARY handover $$case: [0-9]+ checks, [1-9][0-9]* failed$$" \
	    || { echo "FAIL eco-gatesim-before $(BEFORE_NAME): handover $$case did not fail ('$$line')"; status=1; }; \
	  grep "^BENCH FAIL handover $$case: " $$log || true; \
	done; \
	other=$$(grep 'BENCH FAIL' $$log | grep -Ev -e 'before the second response' -e '^BENCH FAIL [0-9]+ of [0-9]+ checks failed$$' || true); \
	[ -z "$$other" ] || { echo "$$other"; echo "FAIL eco-gatesim-before $(BEFORE_NAME): failures other than an early idle interrupt"; status=1; }; \
	[ $$status -ne 0 ] || echo "PASS eco-gatesim-before $(BEFORE_NAME): every handover sub-case fails on $(BEFORE_TOP), by an early idle interrupt only"; \
	exit $$status

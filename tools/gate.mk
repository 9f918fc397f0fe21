# what CI holds each routed level to, read in the router's timer: one
# session for each corner and mode, judged against signoff/pending; the
# router's violations count those of the hold ECO's routes, which leave no
# report when the ECO had nothing to repair

GATE_DIR ?= $(BUILD)/gate
GATE_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/scripts/flow_gate.tcl

# The reports are named one by one, because a pattern on kvpu_cluster would
# also take the grade's kvpu_cluster_g1250 reports from the same folder.
# $(1) level, $(2) short name
define gate_level
GATE_REPORTS_$(1) = $$(foreach corner,slow fast,$$(foreach mode,func shift,$$(GATE_DIR)/$(1)_$$(corner)_$$(mode).rpt))
.PHONY: flow-gate-$(2)
flow-gate-$(2): $$($(1)_STAMPS)/handoff.done
	@mkdir -p $$(GATE_DIR)
	@status=0; \
	for corner in slow fast; do \
	  libs="$$$$($$($(1)_ORFS_FINAL) print-$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	  for mode in func shift; do \
	    report=$$(GATE_DIR)/$(1)_$$$${corner}_$$$$mode.rpt; \
	    rm -f $$$$report; \
	    GATE_LIBS="$$$$libs" GATE_DB=$$($(1)_RESULTS)/6_final.odb GATE_SDC=$$(KVPU_ROOT)/constraints/$$($(1)_CONSTRAINTS)_$$$$mode.sdc \
	    GATE_SPEF=$$($(1)_FINAL)/$(1).spef GATE_REPORT=$$$$report \
	      $$(GATE_RUN) > $$(GATE_DIR)/$(1)_$$$${corner}_$$$$mode.log 2>&1 || status=1; \
	  done; \
	done; \
	eco=""; for mode in func shift; do \
	  if [ -f $$($(1)_REPORTS)/6_eco_drc_$$$$mode.rpt ]; then eco="$$$$eco --drc $$($(1)_REPORTS)/6_eco_drc_$$$$mode.rpt"; \
	  else grep -q "nothing to repair" $$($(1)_WORK)/logs/eco/hold_$$$$mode.log || status=1; fi; \
	done; \
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/flow_judge.py --level $(1) --drc $$($(1)_REPORTS)/5_route_drc.rpt $$$$eco \
	  $$(GATE_REPORTS_$(1)) || status=1; \
	exit $$$$status
endef

$(eval $(call gate_level,kvpu_cluster,cluster))
$(eval $(call gate_level,kvpu_top,top))

# the gate must fail on the routed cluster read with constraints that name
# missing objects and leave outputs untimed
GATE_BAD = $(KVPU_ROOT)/tests/cases/flow_gate_bad
.PHONY: test-flow-gate
test-flow-gate: $(kvpu_cluster_STAMPS)/handoff.done
	@mkdir -p $(GATE_DIR)/bad
	@GATE_LIBS="$$($(kvpu_cluster_ORFS_FINAL) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	  GATE_DB=$(kvpu_cluster_RESULTS)/6_final.odb GATE_SDC=$(GATE_BAD)/bad.sdc \
	  GATE_SPEF=$(kvpu_cluster_FINAL)/kvpu_cluster.spef GATE_REPORT=$(GATE_DIR)/bad/kvpu_cluster_slow_bad.rpt \
	  $(GATE_RUN) > $(GATE_DIR)/bad/kvpu_cluster_slow_bad.log 2>&1
	@if $(FLOW_PYTHON) $(KVPU_ROOT)/scripts/flow_judge.py --level kvpu_cluster --pending /dev/null \
	    --drc $(kvpu_cluster_REPORTS)/5_route_drc.rpt $(GATE_DIR)/bad/kvpu_cluster_slow_bad.rpt \
	    > $(GATE_DIR)/bad/judge.out; then \
	  cat $(GATE_DIR)/bad/judge.out; echo "the flow gate passed constraints that match nothing"; exit 1; \
	fi
	@cat $(GATE_DIR)/bad/judge.out
	@grep -q '^FAIL flow.kvpu_cluster.slow.bad.unmatched_constraints' $(GATE_DIR)/bad/judge.out \
	  && grep -q '^FAIL flow.kvpu_cluster.slow.bad.unconstrained_endpoints' $(GATE_DIR)/bad/judge.out \
	  || { echo "the flow gate failed otherwise than expected"; exit 1; }
	@echo "the flow gate failed as expected"

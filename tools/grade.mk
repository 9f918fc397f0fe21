# the g1250 speed grade: both levels synthesized from the patched sources at
# 800 ps and laid out in the release's outlines and pins

GRADE := g1250
GRADE_PERIOD_PS := 800
GRADE_LEVELS := kvpu_cluster_g1250 kvpu_top_g1250
GRADE_SOURCES := $(BUILD)/eco/src/applied

# every target of a grade level reads the constraints at the grade's period
$(KVPU_ROOT)/build/kvpu_cluster_g1250/% $(BUILD)/kvpu_cluster_g1250/%: export KVPU_GRADE := $(GRADE)
$(KVPU_ROOT)/build/kvpu_top_g1250/% $(BUILD)/kvpu_top_g1250/%: export KVPU_GRADE := $(GRADE)

# synthesis
SYNTH_TOP_kvpu_cluster_g1250 := kvpu_cluster
SYNTH_TOP_kvpu_top_g1250 := kvpu_top
SYNTH_FILES_kvpu_cluster_g1250 = $(call design_files,kvpu_cluster_g1250)
SYNTH_FILES_kvpu_top_g1250 = $(call design_files,kvpu_top_g1250)
SYNTH_SDC_kvpu_cluster_g1250 := constraints/kvpu_cluster_func.sdc
SYNTH_SDC_kvpu_top_g1250 := constraints/kvpu_top_func.sdc
SYNTH_BLACKBOXES_kvpu_cluster_g1250 := -
SYNTH_BLACKBOXES_kvpu_top_g1250 := kvpu_cluster

$(BUILD)/kvpu_cluster_g1250/synth/inputs.sha256 $(BUILD)/kvpu_top_g1250/synth/inputs.sha256: $(GRADE_SOURCES)

# synthesis must have read the grade's clock, since an SDC line that it
# cannot run is only a warning
.PHONY: synth-cluster-g1250 synth-top-g1250 check-synth-g1250
synth-cluster-g1250: $(BUILD)/kvpu_cluster_g1250/synth/synth.v
synth-top-g1250: $(BUILD)/kvpu_top_g1250/synth/synth.v
check-synth-g1250: $(BUILD)/kvpu_cluster_g1250/synth/synth.v $(BUILD)/kvpu_top_g1250/synth/synth.v
	@for level in $(GRADE_LEVELS); do \
	  grep -q "FLOW-040.*the clock of $(GRADE_PERIOD_PS) ps" $(BUILD)/$$level/synth/synth.log \
	    || { echo "$$level: synthesis did not time clk at $(GRADE_PERIOD_PS) ps"; exit 1; }; \
	  ! grep -q "SDC-002" $(BUILD)/$$level/synth/synth.log \
	    || { grep "SDC-002" $(BUILD)/$$level/synth/synth.log; echo "$$level: an SDC line failed in synthesis"; exit 1; }; \
	  grep "FLOW-040" $(BUILD)/$$level/synth/synth.log; \
	done

# the cluster: the release's settings in the release's outline
kvpu_cluster_g1250_CONSTRAINTS := kvpu_cluster
$(eval $(call pnr_level,kvpu_cluster_g1250,cluster-g1250))
$(eval $(call pnr_route_level,kvpu_cluster_g1250,cluster-g1250))
kvpu_cluster_g1250_LAYOUT_FILES += $(KVPU_ROOT)/flow/kvpu_cluster/config.mk \
  $(wildcard $(KVPU_ROOT)/flow/kvpu_cluster/*.tcl) $(KVPU_ROOT)/flow/kvpu_cluster_g1250/grade.mk
kvpu_cluster_g1250_CTS_FILES += $(sort $(wildcard $(KVPU_ROOT)/flow/kvpu_cluster/cts/*.tcl $(KVPU_ROOT)/flow/kvpu_cluster/cts/*.mk))
kvpu_cluster_g1250_ROUTE_FILES += $(sort $(wildcard $(KVPU_ROOT)/flow/kvpu_cluster/route/*.tcl $(KVPU_ROOT)/flow/kvpu_cluster/route/*.mk))

# the top: revision A's floorplan with the grade's clusters
GRADE_CLUSTER_FINAL = $(KVPU_ROOT)/build/kvpu_cluster_g1250/final
kvpu_top_g1250_CONSTRAINTS := kvpu_top
kvpu_top_g1250_VIEW_CORNERS =
kvpu_top_g1250_EXTRA = AXI_PIN_ORDER=$(TOP_AXI_PIN_ORDER) CLUSTER_LEF=$(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250.lef \
  CLUSTER_SLOW_LIB=$(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_slow.lib \
  CLUSTER_TYPICAL_LIB=$(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_typical.lib \
  CLUSTER_FAST_LIB=$(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_fast.lib
$(eval $(call pnr_level,kvpu_top_g1250,top-g1250))
$(eval $(call pnr_route_level,kvpu_top_g1250,top-g1250))
kvpu_top_g1250_LAYOUT_FILES += $(KVPU_ROOT)/flow/kvpu_top/config.mk $(wildcard $(KVPU_ROOT)/flow/kvpu_top/*.tcl) \
  $(KVPU_ROOT)/flow/kvpu_top_g1250/grade.mk $(TOP_AXI_PIN_ORDER) $(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250.lef \
  $(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_slow.lib $(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_fast.lib
kvpu_top_g1250_LAYOUT_FILES := $(filter-out $(addprefix $(KVPU_ROOT)/flow/kvpu_top/,pictures.tcl spine_route.tcl func_timing.tcl), \
  $(kvpu_top_g1250_LAYOUT_FILES))
# the cluster budgets that the top's repairs hold
kvpu_top_g1250_LAYOUT_FILES += $(GRADE_CLUSTER_FINAL)/kvpu_cluster_g1250_view.sdc \
  $(kvpu_cluster_g1250_REPORTS)/5_grt_clock.rpt
kvpu_top_g1250_CTS_FILES += $(sort $(wildcard $(KVPU_ROOT)/flow/kvpu_top/cts/*.tcl $(KVPU_ROOT)/flow/kvpu_top/cts/*.mk))
kvpu_top_g1250_ROUTE_FILES += $(sort $(wildcard $(KVPU_ROOT)/flow/kvpu_top/route/*.tcl $(KVPU_ROOT)/flow/kvpu_top/route/*.mk))
$(kvpu_top_g1250_STAMPS)/floorplan.hash: $(TOP_AXI_PIN_ORDER) $(kvpu_cluster_g1250_STAMPS)/handoff.done

# The cure comparison: the grade top's global route again from its own tree,
# with the router's noise cures off, in a folder of its own. The router
# prints its coupling estimate only with the cures on, so this run gives
# what the cures cost and the flow's run what they buffer.
NOCURES_WORK = $(KVPU_ROOT)/build/kvpu_top_g1250_nocures
NOCURES_RESULTS = $(NOCURES_WORK)/results/asap7/kvpu_top_g1250/base
$(NOCURES_WORK)/%: export KVPU_GRADE := $(GRADE)
$(NOCURES_WORK)/stamps/groute.done: $(kvpu_top_g1250_STAMPS)/groute.done $(KVPU_ROOT)/tools/hooks/cures_off.tcl
	rm -rf $(NOCURES_WORK)
	mkdir -p $(NOCURES_RESULTS) $(@D)
	cp $(kvpu_top_g1250_RESULTS)/4_cts.odb $(kvpu_top_g1250_RESULTS)/4_cts.sdc $(kvpu_top_g1250_RESULTS)/1_synth.sdc \
	  $(NOCURES_RESULTS)/
	$(subst WORK_HOME=$(kvpu_top_g1250_WORK),WORK_HOME=$(NOCURES_WORK),$(kvpu_top_g1250_ORFS_ROUTE)) \
	  PRE_GLOBAL_ROUTE_TCL=$(KVPU_ROOT)/tools/hooks/cures_off.tcl do-5_1_grt
	LAYOUT_DB=$(NOCURES_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(NOCURES_RESULTS)/5_1_grt.def $(kvpu_top_g1250_WRITE_DEF)
	touch $@

.PHONY: groute-top-g1250-nocures
groute-top-g1250-nocures: $(NOCURES_WORK)/stamps/groute.done

# the flow gate and the proof of each grade level
$(eval $(call gate_level,kvpu_cluster_g1250,cluster-g1250))
$(eval $(call gate_level,kvpu_top_g1250,top-g1250))
flow-gate-cluster-g1250 flow-gate-top-g1250: export KVPU_GRADE := $(GRADE)

EQCHECK_NETLIST_kvpu_cluster_g1250 ?= $(call equiv_netlist,kvpu_cluster_g1250)
EQCHECK_NETLIST_kvpu_top_g1250 ?= $(call equiv_netlist,kvpu_top_g1250)
EQCHECK_SCAN_kvpu_cluster_g1250 ?= $(if $(filter $(BUILD)/kvpu_cluster_g1250/synth/synth.v,$(EQCHECK_NETLIST_kvpu_cluster_g1250)),0,1)
EQCHECK_SCAN_kvpu_top_g1250 ?= $(if $(filter $(BUILD)/kvpu_top_g1250/synth/synth.v,$(EQCHECK_NETLIST_kvpu_top_g1250)),0,1)
EQCHECK_JOIN_kvpu_top_g1250 := $(EQCHECK_JOIN_kvpu_top)
EQCHECK_JOB_kvpu_cluster_g1250 := tools/eqcheck/kvpu_cluster.yaml
EQCHECK_JOB_kvpu_top_g1250 := tools/eqcheck/kvpu_top.yaml
$(foreach level,$(GRADE_LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: equiv-cluster-g1250 equiv-top-g1250
equiv-cluster-g1250: $(BUILD)/kvpu_cluster_g1250/eqcheck/passed
equiv-top-g1250: $(BUILD)/kvpu_top_g1250/eqcheck/passed

# the top's share of the period at the clusters' pins, by port group, from
# which the grade cluster's budgets are derived
.PHONY: cluster-shares-g1250
cluster-shares-g1250: export KVPU_GRADE := $(GRADE)
cluster-shares-g1250: $(kvpu_top_g1250_STAMPS)/handoff.done
	@mkdir -p $(BUILD)/grade
	VIEW_LIBS="$$($(kvpu_top_g1250_ORFS_FINAL) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	VIEW_SDC=$(KVPU_ROOT)/constraints/kvpu_top_func.sdc VIEW_SPEF=$(kvpu_top_g1250_FINAL)/kvpu_top_g1250.spef \
	LAYOUT_DB=$(kvpu_top_g1250_RESULTS)/6_final.odb REPORT=$(BUILD)/grade/cluster_shares.rpt \
	CLUSTER_INSERTION_PS=$$(sed -n 's/^insertion_slow_register_mean_ps //p' \
	  $(kvpu_cluster_g1250_REPORTS)/5_grt_clock.rpt) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/reports/cluster_shares.tcl \
	  > $(BUILD)/grade/cluster_shares.log 2>&1 || { tail -n 20 $(BUILD)/grade/cluster_shares.log; exit 1; }
	cat $(BUILD)/grade/cluster_shares.rpt

# AXI4 and link port slack by class at revision B's budgets: on the grade's
# routed revision A, and on the release's two revisions, whose difference is
# what the release's pin move cost
PORT_SLACK_DIR = $(BUILD)/grade
PORT_SLACK_RUN = $(PNR_EXE) -exit -no_init -threads 4 $(KVPU_ROOT)/scripts/port_slack.tcl
.PHONY: port-slack-g1250 port-slack-release
port-slack-g1250: export KVPU_GRADE := $(GRADE)
port-slack-g1250: $(kvpu_top_g1250_STAMPS)/handoff.done
	@mkdir -p $(PORT_SLACK_DIR)
	PORT_LIBS="$$($(kvpu_top_g1250_ORFS_FINAL) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	PORT_DB=$(kvpu_top_g1250_RESULTS)/6_final.odb PORT_SPEF=$(kvpu_top_g1250_FINAL)/kvpu_top_g1250.spef \
	PORT_SDC=$(KVPU_ROOT)/constraints/kvpu_top_revb_func.sdc PORT_REPORT=$(PORT_SLACK_DIR)/port_slack_g1250.rpt \
	  $(PORT_SLACK_RUN) > $(PORT_SLACK_DIR)/port_slack_g1250.log 2>&1 \
	  || { tail -n 20 $(PORT_SLACK_DIR)/port_slack_g1250.log; exit 1; }
	cat $(PORT_SLACK_DIR)/port_slack_g1250.rpt

port-slack-release: $(kvpu_top_STAMPS)/handoff.done $(KVPU_ROOT)/build/kvpu_top_revb/stamps/handoff.done
	@mkdir -p $(PORT_SLACK_DIR)
	libs="$$($(kvpu_top_ORFS_FINAL) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	for rev in a b; do \
	  if [ $$rev = a ]; then db=$(kvpu_top_RESULTS)/6_final.odb; spef=$(kvpu_top_FINAL)/kvpu_top.spef; \
	  else db=$(REVB_RESULTS)/6_final.odb; spef=$(REVB_FINAL)/kvpu_top.spef; fi; \
	  PORT_LIBS="$$libs" PORT_DB=$$db PORT_SPEF=$$spef PORT_SDC=$(KVPU_ROOT)/constraints/kvpu_top_revb_func.sdc \
	  PORT_REPORT=$(PORT_SLACK_DIR)/port_slack_release_$$rev.rpt \
	    $(PORT_SLACK_RUN) > $(PORT_SLACK_DIR)/port_slack_release_$$rev.log 2>&1 \
	    || { tail -n 20 $(PORT_SLACK_DIR)/port_slack_release_$$rev.log; exit 1; }; \
	done
	paste $(PORT_SLACK_DIR)/port_slack_release_a.rpt $(PORT_SLACK_DIR)/port_slack_release_b.rpt \
	  | awk '{ printf "%-12s A %8.1f  B %8.1f  cost %6.1f ps\n", $$1, $$2, $$7, $$2 - $$7 }'

# make check-floorplan holds the release's levels; the grade's own checks
# name theirs, so that no release step builds a grade level
PNR_CHECKS := $(filter-out %-g1250,$(PNR_CHECKS))

# place and route of a level with laypnr on OpenROAD-flow-scripts

KVPU_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_CORES ?= 8
PNR_SEED ?= 1
LAYOUT_VIEWER ?= openroad
FLOW_PYTHON ?= python3
BUILD ?= build

.PHONY: pnr-always
pnr-always:

# a stamp holds the hash of its inputs' content and the settings, and is
# rewritten only when that hash changes, so make's dates follow content
define pnr_stamp
	@mkdir -p $(dir $(1))
	@new=$(1).$$$$; { sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# $(1) level, $(2) short name used in the targets
define pnr_level

PNR_CHECKS += check-floorplan-$(2)

$(1)_WORK ?= $$(KVPU_ROOT)/build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(1)/base
$(1)_STAMPS = $$($(1)_WORK)/stamps
$(1)_CONFIG = $$(KVPU_ROOT)/flow/$(1)/config.mk
$(1)_NETLIST ?= $$(BUILD)/$(1)/synth/synth.v
$(1)_CONSTRAINTS ?= $(1)
$(1)_SDC ?= $$(firstword $$(wildcard $$(KVPU_ROOT)/constraints/$$($(1)_CONSTRAINTS)_flow.sdc) $$(KVPU_ROOT)/constraints/$$($(1)_CONSTRAINTS)_func.sdc)
$(1)_LAYOUT_FILES = $$(filter-out %/save_picture.tcl %/write_abstract.tcl %/write_def.tcl %/write_routed_view.tcl, \
  $$(sort $$(wildcard $$(KVPU_ROOT)/flow/scripts/*.tcl $$(KVPU_ROOT)/flow/scripts/*.py \
  $$(KVPU_ROOT)/flow/$(1)/*.tcl))) $$($(1)_CONFIG)
$(1)_SETTINGS = seed=$$(PNR_SEED) cores=$$(PNR_CORES) pnr=$$(PNR_EXE) $$($(1)_EXTRA)

$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CONFIG) WORK_HOME=$$($(1)_WORK) KVPU_ROOT=$$(KVPU_ROOT) \
  OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(PNR_CORES) OR_SEED=$$(PNR_SEED) PNR_SEED=$$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) $$($(1)_EXTRA)

$(1)_WRITE_DEF = $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/scripts/write_def.tcl

$$($(1)_STAMPS)/import.hash: $$($(1)_NETLIST) pnr-always
	$$(call pnr_stamp,$$@,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_CONFIG),$$($(1)_SETTINGS))

$$($(1)_STAMPS)/import.done: $$($(1)_STAMPS)/import.hash
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	touch $$@

$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/import.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$($(1)_LAYOUT_FILES),$$($(1)_SETTINGS))

$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.hash $$($(1)_STAMPS)/import.done
	$$($(1)_ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	LAYOUT_DB=$$($(1)_RESULTS)/2_floorplan.odb LAYOUT_DEF=$$($(1)_RESULTS)/2_floorplan.def $$($(1)_WRITE_DEF)
	touch $$@

$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/floorplan.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$($(1)_LAYOUT_FILES),$$($(1)_SETTINGS))

$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.hash $$($(1)_STAMPS)/floorplan.done
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	LAYOUT_DB=$$($(1)_RESULTS)/3_place.odb LAYOUT_DEF=$$($(1)_RESULTS)/3_place.def \
	  LAYOUT_VERILOG=$$($(1)_RESULTS)/3_place.v $$($(1)_WRITE_DEF)
	touch $$@

$$($(1)_STAMPS)/abstract.hash: $$($(1)_STAMPS)/place.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl,$$($(1)_SETTINGS))

$$($(1)_STAMPS)/abstract.done: $$($(1)_STAMPS)/abstract.hash $$($(1)_STAMPS)/place.done
	LAYOUT_DB=$$($(1)_RESULTS)/3_place.odb LAYOUT_LEF=$$($(1)_RESULTS)/$(1).lef \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	touch $$@

# timing views from placement, an estimate until the routed block gives its own;
# set_driving_cell is left out, because it would count into every arc
$$($(1)_STAMPS)/view.hash: $$($(1)_STAMPS)/place.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$(KVPU_ROOT)/flow/scripts/write_timing_view.tcl,$$($(1)_SETTINGS))

$$($(1)_RESULTS)/$(1)_%_estimate.lib: $$($(1)_STAMPS)/view.hash $$($(1)_STAMPS)/place.done
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/3_place.sdc > $$($(1)_RESULTS)/3_place_view.sdc
	VIEW_LIBS="$$$$($$($(1)_ORFS) print-$$(shell echo $$* | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	VIEW_SDC=$$($(1)_RESULTS)/3_place_view.sdc VIEW_RC=$$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	VIEW_NAME=$(1)_$$*_estimate VIEW_LIB=$$@.new LAYOUT_DB=$$($(1)_RESULTS)/3_place.odb \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/scripts/write_timing_view.tcl
	{ echo '/* $(1) at the $$* corner: an estimate from placement, ideal clocks and placement parasitics */'; \
	  cat $$@.new; } > $$@
	rm $$@.new

.PHONY: floorplan-$(2) place-$(2) abstract-$(2) pictures-$(2) check-floorplan-$(2) timing-view-$(2)
floorplan-$(2): $$($(1)_STAMPS)/floorplan.done
place-$(2): $$($(1)_STAMPS)/place.done
abstract-$(2): $$($(1)_STAMPS)/abstract.done
timing-view-$(2): $$($(1)_RESULTS)/$(1)_slow_estimate.lib $$($(1)_RESULTS)/$(1)_typical_estimate.lib \
  $$($(1)_RESULTS)/$(1)_fast_estimate.lib

# pictures of the placed design from its DEF
pictures-$(2): $$($(1)_STAMPS)/place.done
	LAYOUT_LEFS="$$$$($$($(1)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$$($(1)_RESULTS)/3_place.def LAYOUT_PICTURES=$$($(1)_REPORTS)/pictures \
	QT_QPA_PLATFORM=offscreen $$(LAYOUT_VIEWER) -exit -no_init $$(KVPU_ROOT)/flow/scripts/save_picture.tcl

check-floorplan-$(2): $$($(1)_STAMPS)/place.done
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/check_floorplan.py \
	  --def $$($(1)_RESULTS)/3_place.def \
	  $$$$(for lef in $$$$($$($(1)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); do echo --lef $$$$lef; done) \
	  --config $$($(1)_CONFIG) --targets $$(KVPU_ROOT)/flow/$(1)/targets.json \
	  --report $$($(1)_REPORTS)/check_floorplan.rpt

endef

$(eval $(call pnr_level,kvpu_cluster,cluster))

# every level's floorplan check, after the check is seen to fail on a bad layout;
# the levels are read from the recipe, so that levels defined later count too
.PHONY: check-floorplan
check-floorplan: test-check-floorplan
	$(MAKE) --no-print-directory $(PNR_CHECKS)

# the check is shown to fail on a small layout that breaks its targets
FLOORPLAN_BAD_CASE = $(KVPU_ROOT)/tests/cases/check_floorplan_bad
FLOORPLAN_BAD_OUT = $(KVPU_ROOT)/$(BUILD)/flow_cluster/check_floorplan_bad

.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_BAD_OUT))
	@if $(FLOW_PYTHON) $(KVPU_ROOT)/scripts/check_floorplan.py --def $(FLOORPLAN_BAD_CASE)/bad.def \
	     --lef $(FLOORPLAN_BAD_CASE)/cells.lef --config $(FLOORPLAN_BAD_CASE)/config.mk \
	     --targets $(FLOORPLAN_BAD_CASE)/targets.json > $(FLOORPLAN_BAD_OUT).out 2>&1; then \
	  cat $(FLOORPLAN_BAD_OUT).out; echo "check_floorplan passed a layout that breaks its targets"; exit 1; \
	fi
	@cat $(FLOORPLAN_BAD_OUT).out
	@grep '^FAIL ' $(FLOORPLAN_BAD_OUT).out > $(FLOORPLAN_BAD_OUT).fails || true
	@diff -u $(FLOORPLAN_BAD_CASE)/expected_failures.txt $(FLOORPLAN_BAD_OUT).fails \
	  || { echo "check_floorplan failed otherwise than expected"; exit 1; }
	@echo "check_floorplan failed as expected"

# clock tree and global route of a level, from its placement; the stage's
# settings and hooks sit in flow/LEVEL/cts, whose config.mk takes in the
# level's own
# $(1) level, $(2) short name used in the targets
define pnr_route_level

$(1)_CTS_CONFIG = $$(KVPU_ROOT)/flow/$(1)/cts/config.mk
$(1)_CTS_FILES = $$(filter-out %/picture.tcl, \
  $$(sort $$(wildcard $$(KVPU_ROOT)/flow/$(1)/cts/*.tcl $$(KVPU_ROOT)/flow/$(1)/cts/*.mk \
  $$(KVPU_ROOT)/flow/clock/*.tcl)))
# laypnr's tree builder trades skew for slack unless -max_skew bounds it,
# so the bound is the sign-off window for the port registers, 30 ps about
# the mean arrival. CTS_ARGS replaces the flow's own flags, so the cell list
# is repeated here.
$(1)_CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list $$$$(CTS_BUF_LIST) -max_skew 30

$(1)_ORFS_ROUTE = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_CTS_CONFIG) WORK_HOME=$$($(1)_WORK) KVPU_ROOT=$$(KVPU_ROOT) \
  OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(PNR_CORES) OR_SEED=$$(PNR_SEED) PNR_SEED=$$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) \
  CTS_ARGS='$$($(1)_CTS_ARGS)' $$($(1)_EXTRA)

$$($(1)_STAMPS)/cts.hash: $$($(1)_STAMPS)/place.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$($(1)_CTS_FILES),$$($(1)_SETTINGS) cts_args=$$($(1)_CTS_ARGS))

$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.hash $$($(1)_STAMPS)/place.done
	$$($(1)_ORFS_ROUTE) do-4_1_cts do-4_cts
	LAYOUT_DB=$$($(1)_RESULTS)/4_cts.odb LAYOUT_DEF=$$($(1)_RESULTS)/4_cts.def \
	  LAYOUT_VERILOG=$$($(1)_RESULTS)/4_cts.v $$($(1)_WRITE_DEF)
	touch $$@

$$($(1)_STAMPS)/groute.hash: $$($(1)_STAMPS)/cts.hash pnr-always
	$$(call pnr_stamp,$$@,$$<,$$($(1)_SETTINGS))

$$($(1)_STAMPS)/groute.done: $$($(1)_STAMPS)/groute.hash $$($(1)_STAMPS)/cts.done
	$$($(1)_ORFS_ROUTE) do-5_1_grt
	LAYOUT_DB=$$($(1)_RESULTS)/5_1_grt.odb LAYOUT_DEF=$$($(1)_RESULTS)/5_1_grt.def $$($(1)_WRITE_DEF)
	touch $$@

.PHONY: cts-$(2) groute-$(2) pictures-cts-$(2)
cts-$(2): $$($(1)_STAMPS)/cts.done
groute-$(2): $$($(1)_STAMPS)/groute.done

# detailed route, fill cells, the final database and its GDS; the stage's own
# settings sit in flow/LEVEL/route, whose config.mk takes in the tree's
$(1)_ROUTE_CONFIG = $$(KVPU_ROOT)/flow/$(1)/route/config.mk
$(1)_ROUTE_FILES = $$(sort $$(wildcard $$(KVPU_ROOT)/flow/$(1)/route/*.tcl $$(KVPU_ROOT)/flow/$(1)/route/*.mk))
$(1)_ORFS_FINAL = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(1)_ROUTE_CONFIG) WORK_HOME=$$($(1)_WORK) KVPU_ROOT=$$(KVPU_ROOT) \
  OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(PNR_CORES) OR_SEED=$$(PNR_SEED) PNR_SEED=$$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) SDC_FILE=$$(abspath $$($(1)_SDC)) $$($(1)_EXTRA)

$$($(1)_STAMPS)/route.hash: $$($(1)_STAMPS)/groute.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$($(1)_ROUTE_FILES),$$($(1)_SETTINGS))

$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.hash $$($(1)_STAMPS)/groute.done
	$$($(1)_ORFS_FINAL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$$($(1)_STAMPS)/final.hash: $$($(1)_STAMPS)/route.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$(KVPU_ROOT)/flow/eco/hold.tcl,$$($(1)_SETTINGS))

# the last hold misses are repaired on the routed database before the final
# report, by flow/eco/hold.tcl with the level's ECO_HOLD_MARGIN, in each mode
$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.hash $$($(1)_STAMPS)/route.done
	$$($(1)_ORFS_FINAL) do-6_1_fill do-6_1_fill.sdc
	mkdir -p $$($(1)_WORK)/logs/eco
	$$($(1)_ORFS_FINAL) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-DONT_USE_CELLS print-FILL_CELLS \
	  print-PLATFORM_DIR print-RCX_RULES print-ECO_HOLD_MARGIN \
	  | sed -E 's/^([A-Z_]+): (.*)/export \1="\2"/' > $$($(1)_WORK)/logs/eco/settings.sh
	for mode in func shift; do \
	  . $$($(1)_WORK)/logs/eco/settings.sh && ECO_DB_IN=$$($(1)_RESULTS)/6_1_fill.odb \
	  ECO_DB_OUT=$$($(1)_RESULTS)/6_1_eco.odb ECO_SDC=$$(KVPU_ROOT)/constraints/$$($(1)_CONSTRAINTS)_$$$$mode.sdc \
	  ECO_SPEF=$$($(1)_RESULTS)/6_1_fill.spef ECO_DRC_REPORT=$$($(1)_REPORTS)/6_eco_drc_$$$$mode.rpt \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/hold.tcl \
	  2>&1 | tee $$($(1)_WORK)/logs/eco/hold_$$$$mode.log || exit 1; \
	  mv $$($(1)_RESULTS)/6_1_eco.odb $$($(1)_RESULTS)/6_1_fill.odb; \
	done
	$$($(1)_ORFS_FINAL) do-6_final.sdc do-6_report
	$$($(1)_ORFS_FINAL) do-gds
	touch $$@

# the hand-off: DEF, GDS, netlist and abstract of the final database, and a
# timing view and parasitics for each corner, each corner in a session of its
# own (with several corners loaded, every view gets the slow clock-to-output);
# set_driving_cell is left out of the views' SDC, because it would count into
# every arc
$(1)_FINAL = $$(KVPU_ROOT)/build/$(1)/final
$(1)_VIEW_CORNERS ?= slow typical fast
$(1)_VIEW_SCRIPT = $$(KVPU_ROOT)/flow/scripts/write_routed_view.tcl

$$($(1)_STAMPS)/handoff.hash: $$($(1)_STAMPS)/final.hash pnr-always
	$$(call pnr_stamp,$$@,$$< $$($(1)_VIEW_SCRIPT) $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl,$$($(1)_SETTINGS))

$$($(1)_STAMPS)/handoff.done: $$($(1)_STAMPS)/handoff.hash $$($(1)_STAMPS)/final.done
	rm -rf $$($(1)_FINAL)
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(1).def
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(1).gds
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(1).v
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/$(1).spef
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_FINAL)/$(1)_view.sdc
	LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb LAYOUT_LEF=$$($(1)_FINAL)/$(1).lef \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	for corner in $$($(1)_VIEW_CORNERS); do \
	  libs="$$$$($$($(1)_ORFS_FINAL) print-$$$$(echo $$$$corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')"; \
	  VIEW_LIBS="$$$$libs" VIEW_SDC=$$($(1)_FINAL)/$(1)_view.sdc VIEW_RC=$$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  VIEW_RCX=$$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEW_NAME=$(1)_$$$$corner \
	  VIEW_LIB=$$($(1)_FINAL)/$(1)_$$$$corner.lib VIEW_SPEF=$$($(1)_FINAL)/$(1)_$$$$corner.spef \
	  LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb \
	    $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$($(1)_VIEW_SCRIPT) || exit 1; \
	done
	touch $$@

# the floorplan, channel and scan targets held again on the routed layout
check-final-$(2): $$($(1)_STAMPS)/handoff.done
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/check_floorplan.py \
	  --def $$($(1)_FINAL)/$(1).def \
	  $$$$(for lef in $$$$($$($(1)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); do echo --lef $$$$lef; done) \
	  --config $$($(1)_CONFIG) --targets $$(KVPU_ROOT)/flow/$(1)/targets.json \
	  --report $$($(1)_REPORTS)/check_final.rpt
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/vt_share.py $$($(1)_FINAL)/$(1).def

# the routed layout's picture, from the hand-off DEF
pictures-final-$(2): $$($(1)_STAMPS)/handoff.done
	LAYOUT_LEFS="$$$$($$($(1)_ORFS_FINAL) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$$($(1)_FINAL)/$(1).def LAYOUT_PICTURE=$$($(1)_REPORTS)/pictures/routed.png \
	QT_QPA_PLATFORM=offscreen $$(LAYOUT_VIEWER) -exit -no_init $$(KVPU_ROOT)/flow/pictures/routed.tcl

.PHONY: route-$(2) final-$(2) handoff-$(2) check-final-$(2) pictures-final-$(2)
route-$(2): $$($(1)_STAMPS)/route.done
final-$(2): $$($(1)_STAMPS)/final.done
handoff-$(2): $$($(1)_STAMPS)/handoff.done

# the placement after the tree, with the clock nets marked
pictures-cts-$(2): $$($(1)_STAMPS)/cts.done
	LAYOUT_LEFS="$$$$($$($(1)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$$($(1)_RESULTS)/4_cts.def LAYOUT_PICTURES=$$($(1)_REPORTS)/pictures \
	QT_QPA_PLATFORM=offscreen $$(LAYOUT_VIEWER) -exit -no_init $$(KVPU_ROOT)/flow/$(1)/cts/picture.tcl

endef

$(eval $(call pnr_route_level,kvpu_cluster,cluster))

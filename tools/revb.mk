# revision B: the ECO stage on revision A's routed top, with laypnr, then
# the hold ECO, the final report and the GDS of the stock flow in a work
# folder of its own; once for the release and once for speed grade g1250

REVB_SDC_func ?= $(KVPU_ROOT)/constraints/kvpu_top_revb_func.sdc
REVB_SDC_shift ?= $(KVPU_ROOT)/constraints/kvpu_top_shift.sdc
REVB_SETUP_MARGIN ?= 5
REVB_SCRIPTS = $(addprefix $(KVPU_ROOT)/flow/eco/,revb.tcl setup.tcl hold.tcl paths.tcl)

# $(1) variable prefix, $(2) revision A level, $(3) target suffix, $(4) speed
# grade, empty for the release
define revb_eco

$(1)_WORK ?= $$(KVPU_ROOT)/build/kvpu_top_revb$(if $(4),_$(4))
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(2)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/asap7/$(2)/base
$(1)_LOGS = $$($(1)_WORK)/logs/eco
$(1)_STAMPS = $$($(1)_WORK)/stamps
$(1)_FINAL = $$($(1)_WORK)/final
$(1)_FILES = $$(REVB_SCRIPTS) $$(TOP_AXI_PIN_ORDER) $$(REVB_SDC_func) $$(REVB_SDC_shift) $$($(2)_SDC)

$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$($(2)_ROUTE_CONFIG) WORK_HOME=$$($(1)_WORK) KVPU_ROOT=$$(KVPU_ROOT) \
  OPENROAD_EXE=$$(PNR_EXE) NUM_CORES=$$(PNR_CORES) OR_SEED=$$(PNR_SEED) PNR_SEED=$$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(2)_NETLIST)) SDC_FILE=$$(abspath $$($(2)_SDC)) $$($(2)_EXTRA)

# every target of the grade's ECO reads the constraints at the grade's period
$(if $(4),$$($(1)_WORK)/%: export KVPU_GRADE := $(4))

# the start is revision A's final database, so the stamp follows its content
$$($(1)_STAMPS)/eco.hash: $$($(2)_STAMPS)/final.done $$(TOP_AXI_PIN_ORDER) pnr-always
	$$(call pnr_stamp,$$@,$$($(2)_RESULTS)/6_final.odb $$($(1)_FILES),$$($(2)_SETTINGS) margin=$$(REVB_SETUP_MARGIN)$(if $(4), grade=$(4)))

# The worst paths by class are reported after the pin move, before any
# repair, and on the final database, both against revision B's constraints.
$$($(1)_STAMPS)/eco.done: $$($(1)_STAMPS)/eco.hash
	rm -rf $$($(1)_WORK)/results $$($(1)_WORK)/reports $$($(1)_WORK)/logs $$($(1)_FINAL)
	mkdir -p $$($(1)_RESULTS) $$($(1)_REPORTS) $$($(1)_LOGS)
	cp $$(TOP_AXI_PIN_ORDER) $$($(1)_RESULTS)/axi_pin_order.txt
	$$($(1)_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-DONT_USE_CELLS print-FILL_CELLS \
	  print-PLATFORM_DIR print-RCX_RULES print-ECO_HOLD_MARGIN \
	  | sed -E 's/^([A-Z_]+): (.*)/export \1="\2"/' > $$($(1)_LOGS)/settings.sh
	. $$($(1)_LOGS)/settings.sh && ECO_DB_IN=$$($(2)_RESULTS)/6_final.odb \
	  ECO_DB_OUT=$$($(1)_RESULTS)/6_1_fill.odb ECO_SDC=$$(abspath $$($(2)_SDC)) \
	  ECO_PIN_ORDER=$$($(1)_RESULTS)/axi_pin_order.txt ECO_DRC_REPORT=$$($(1)_REPORTS)/6_eco_drc_revb.rpt \
	  ECO_PINMOVE_DB=$$($(1)_RESULTS)/6_eco_pinmove.odb \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/revb.tcl \
	  2>&1 | tee $$($(1)_LOGS)/revb.log
	. $$($(1)_LOGS)/settings.sh && PATHS_DB=$$($(1)_RESULTS)/6_eco_pinmove.odb PATHS_SDC=$$(REVB_SDC_func) \
	  PATHS_REPORT=$$($(1)_REPORTS)/6_eco_pinmove_paths.rpt PATHS_TITLE="$(2) revision B after the pin move, before repair" \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/paths.tcl \
	  2>&1 | tee $$($(1)_LOGS)/paths_pinmove.log
	rm $$($(1)_RESULTS)/6_eco_pinmove.odb
	cp $$($(2)_RESULTS)/5_route.sdc $$($(2)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/
	. $$($(1)_LOGS)/settings.sh && ECO_DB_IN=$$($(1)_RESULTS)/6_1_fill.odb \
	  ECO_DB_OUT=$$($(1)_RESULTS)/6_1_eco.odb ECO_SDC=$$(REVB_SDC_func) ECO_SETUP_MARGIN=$$(REVB_SETUP_MARGIN) \
	  ECO_SPEF=$$($(1)_RESULTS)/6_1_fill.spef ECO_DRC_REPORT=$$($(1)_REPORTS)/6_eco_drc_setup.rpt \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/setup.tcl \
	  2>&1 | tee $$($(1)_LOGS)/setup_func.log
	mv $$($(1)_RESULTS)/6_1_eco.odb $$($(1)_RESULTS)/6_1_fill.odb
	for mode in func shift; do \
	  sdc=$$(REVB_SDC_func); [ $$$$mode = shift ] && sdc=$$(REVB_SDC_shift); \
	  . $$($(1)_LOGS)/settings.sh && ECO_DB_IN=$$($(1)_RESULTS)/6_1_fill.odb \
	  ECO_DB_OUT=$$($(1)_RESULTS)/6_1_eco.odb ECO_SDC=$$$$sdc \
	  ECO_SPEF=$$($(1)_RESULTS)/6_1_fill.spef ECO_DRC_REPORT=$$($(1)_REPORTS)/6_eco_drc_$$$$mode.rpt \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/hold.tcl \
	  2>&1 | tee $$($(1)_LOGS)/hold_$$$$mode.log || exit 1; \
	  mv $$($(1)_RESULTS)/6_1_eco.odb $$($(1)_RESULTS)/6_1_fill.odb; \
	done
	$$($(1)_ORFS) do-6_final.sdc do-6_report
	. $$($(1)_LOGS)/settings.sh && PATHS_DB=$$($(1)_RESULTS)/6_final.odb PATHS_SPEF=$$($(1)_RESULTS)/6_final.spef \
	  PATHS_SDC=$$(REVB_SDC_func) PATHS_REPORT=$$($(1)_REPORTS)/6_eco_repaired_paths.rpt \
	  PATHS_TITLE="$(2) revision B after repair, on the final database" \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/eco/paths.tcl \
	  2>&1 | tee $$($(1)_LOGS)/paths_repaired.log
	$$($(1)_ORFS) do-gds
	touch $$@

# the hand-off of revision B, as revision A's
$$($(1)_STAMPS)/handoff.done: $$($(1)_STAMPS)/eco.done $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	rm -rf $$($(1)_FINAL)
	mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(2).def
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(2).gds
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(2).v
	cp $$($(1)_RESULTS)/6_final.spef $$($(1)_FINAL)/$(2).spef
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/6_final.sdc > $$($(1)_FINAL)/$(2)_view.sdc
	LAYOUT_DB=$$($(1)_RESULTS)/6_final.odb LAYOUT_LEF=$$($(1)_FINAL)/$(2).lef \
	  $$(PNR_EXE) -exit -no_init -threads $$(PNR_CORES) $$(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	touch $$@

.PHONY: eco-revb$(3) handoff-revb$(3) equiv-revb$(3) check-final-revb$(3)
eco-revb$(3): $$($(1)_STAMPS)/eco.done
handoff-revb$(3): $$($(1)_STAMPS)/handoff.done

# the revision B netlist against revision A's RTL, in revision A's proof folder
equiv-revb$(3): $$($(1)_STAMPS)/handoff.done
	$$(MAKE) --no-print-directory equiv-top$(3) EQUIV_STAGE=final EQCHECK_NETLIST_$(2)=$$($(1)_FINAL)/$(2).v

# the floorplan, channel, scan and Vt targets held on revision B, with the
# AXI4 pins on the west edge
check-final-revb$(3): $$($(1)_STAMPS)/handoff.done
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/check_floorplan.py --def $$($(1)_FINAL)/$(2).def \
	  $$$$(for lef in $$$$($$($(2)_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); do echo --lef $$$$lef; done) \
	  --config $$($(2)_CONFIG) --targets $$(KVPU_ROOT)/flow/kvpu_top/targets_revb.json \
	  --report $$($(1)_REPORTS)/check_final.rpt
	$$(FLOW_PYTHON) $$(KVPU_ROOT)/scripts/vt_share.py $$($(1)_FINAL)/$(2).def

endef

$(eval $(call revb_eco,REVB,kvpu_top,,))
$(eval $(call revb_eco,REVB_G1250,kvpu_top_g1250,-g1250,g1250))

# revision B: the ECO stage on revision A's routed top, with laypnr, then
# the hold ECO, the final report and the GDS of the stock flow in a work
# folder of its own

REVB_WORK ?= $(KVPU_ROOT)/build/kvpu_top_revb
REVB_RESULTS = $(REVB_WORK)/results/asap7/kvpu_top/base
REVB_REPORTS = $(REVB_WORK)/reports/asap7/kvpu_top/base
REVB_LOGS = $(REVB_WORK)/logs/eco
REVB_STAMPS = $(REVB_WORK)/stamps
REVB_FINAL = $(REVB_WORK)/final
REVB_SDC_func ?= $(KVPU_ROOT)/constraints/kvpu_top_revb_func.sdc
REVB_SDC_shift ?= $(KVPU_ROOT)/constraints/kvpu_top_shift.sdc
REVB_SETUP_MARGIN ?= 5
REVB_FILES = $(KVPU_ROOT)/flow/eco/revb.tcl $(KVPU_ROOT)/flow/eco/setup.tcl $(KVPU_ROOT)/flow/eco/hold.tcl \
  $(TOP_AXI_PIN_ORDER) $(REVB_SDC_func) $(REVB_SDC_shift) $(kvpu_top_SDC)

REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(kvpu_top_ROUTE_CONFIG) WORK_HOME=$(REVB_WORK) KVPU_ROOT=$(KVPU_ROOT) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) OR_SEED=$(PNR_SEED) PNR_SEED=$(PNR_SEED) \
  SYNTH_NETLIST_FILES=$(abspath $(kvpu_top_NETLIST)) SDC_FILE=$(abspath $(kvpu_top_SDC)) $(kvpu_top_EXTRA)

# the start is revision A's final database, so the stamp follows its content
$(REVB_STAMPS)/eco.hash: $(kvpu_top_STAMPS)/final.done $(TOP_AXI_PIN_ORDER) pnr-always
	$(call pnr_stamp,$@,$(kvpu_top_RESULTS)/6_final.odb $(REVB_FILES),$(kvpu_top_SETTINGS) margin=$(REVB_SETUP_MARGIN))

$(REVB_STAMPS)/eco.done: $(REVB_STAMPS)/eco.hash
	rm -rf $(REVB_WORK)/results $(REVB_WORK)/reports $(REVB_WORK)/logs $(REVB_FINAL)
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS) $(REVB_LOGS)
	cp $(TOP_AXI_PIN_ORDER) $(REVB_RESULTS)/axi_pin_order.txt
	$(REVB_ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-DONT_USE_CELLS print-FILL_CELLS \
	  print-PLATFORM_DIR print-RCX_RULES print-ECO_HOLD_MARGIN \
	  | sed -E 's/^([A-Z_]+): (.*)/export \1="\2"/' > $(REVB_LOGS)/settings.sh
	. $(REVB_LOGS)/settings.sh && ECO_DB_IN=$(kvpu_top_RESULTS)/6_final.odb \
	  ECO_DB_OUT=$(REVB_RESULTS)/6_1_fill.odb ECO_SDC=$(abspath $(kvpu_top_SDC)) \
	  ECO_PIN_ORDER=$(REVB_RESULTS)/axi_pin_order.txt ECO_DRC_REPORT=$(REVB_REPORTS)/6_eco_drc_revb.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/eco/revb.tcl \
	  2>&1 | tee $(REVB_LOGS)/revb.log
	cp $(kvpu_top_RESULTS)/5_route.sdc $(kvpu_top_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/
	. $(REVB_LOGS)/settings.sh && ECO_DB_IN=$(REVB_RESULTS)/6_1_fill.odb \
	  ECO_DB_OUT=$(REVB_RESULTS)/6_1_eco.odb ECO_SDC=$(REVB_SDC_func) ECO_SETUP_MARGIN=$(REVB_SETUP_MARGIN) \
	  ECO_SPEF=$(REVB_RESULTS)/6_1_fill.spef ECO_DRC_REPORT=$(REVB_REPORTS)/6_eco_drc_setup.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/eco/setup.tcl \
	  2>&1 | tee $(REVB_LOGS)/setup_func.log
	mv $(REVB_RESULTS)/6_1_eco.odb $(REVB_RESULTS)/6_1_fill.odb
	for mode in func shift; do \
	  sdc=$(REVB_SDC_func); [ $$mode = shift ] && sdc=$(REVB_SDC_shift); \
	  . $(REVB_LOGS)/settings.sh && ECO_DB_IN=$(REVB_RESULTS)/6_1_fill.odb \
	  ECO_DB_OUT=$(REVB_RESULTS)/6_1_eco.odb ECO_SDC=$$sdc \
	  ECO_SPEF=$(REVB_RESULTS)/6_1_fill.spef ECO_DRC_REPORT=$(REVB_REPORTS)/6_eco_drc_$$mode.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/eco/hold.tcl \
	  2>&1 | tee $(REVB_LOGS)/hold_$$mode.log || exit 1; \
	  mv $(REVB_RESULTS)/6_1_eco.odb $(REVB_RESULTS)/6_1_fill.odb; \
	done
	$(REVB_ORFS) do-6_final.sdc do-6_report
	$(REVB_ORFS) do-gds
	touch $@

# the hand-off of revision B, as revision A's
$(REVB_STAMPS)/handoff.done: $(REVB_STAMPS)/eco.done $(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	rm -rf $(REVB_FINAL)
	mkdir -p $(REVB_FINAL)
	cp $(REVB_RESULTS)/6_final.def $(REVB_FINAL)/kvpu_top.def
	cp $(REVB_RESULTS)/6_final.gds $(REVB_FINAL)/kvpu_top.gds
	cp $(REVB_RESULTS)/6_final.v $(REVB_FINAL)/kvpu_top.v
	cp $(REVB_RESULTS)/6_final.spef $(REVB_FINAL)/kvpu_top.spef
	grep -v '^set_driving_cell' $(REVB_RESULTS)/6_final.sdc > $(REVB_FINAL)/kvpu_top_view.sdc
	LAYOUT_DB=$(REVB_RESULTS)/6_final.odb LAYOUT_LEF=$(REVB_FINAL)/kvpu_top.lef \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/scripts/write_abstract.tcl
	touch $@

.PHONY: eco-revb handoff-revb
eco-revb: $(REVB_STAMPS)/eco.done
handoff-revb: $(REVB_STAMPS)/handoff.done

# the revision B netlist against the frozen RTL, in the top's proof folder
.PHONY: equiv-revb
equiv-revb: $(REVB_STAMPS)/handoff.done
	$(MAKE) --no-print-directory equiv-top EQUIV_STAGE=final EQCHECK_NETLIST_kvpu_top=$(REVB_FINAL)/kvpu_top.v

# the floorplan, channel, scan and Vt targets held on revision B, with the
# AXI4 pins on the west edge
check-final-revb: $(REVB_STAMPS)/handoff.done
	$(FLOW_PYTHON) $(KVPU_ROOT)/scripts/check_floorplan.py --def $(REVB_FINAL)/kvpu_top.def \
	  $$(for lef in $$($(kvpu_top_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); do echo --lef $$lef; done) \
	  --config $(kvpu_top_CONFIG) --targets $(KVPU_ROOT)/flow/kvpu_top/targets_revb.json \
	  --report $(REVB_REPORTS)/check_final.rpt
	$(FLOW_PYTHON) $(KVPU_ROOT)/scripts/vt_share.py $(REVB_FINAL)/kvpu_top.def

.PHONY: check-final-revb

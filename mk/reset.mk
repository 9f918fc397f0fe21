# the cells and wires from the reset ports to their synchronizers in a routed
# top (make reset-wires RESET_DEF=...)

RESET_DIR ?= $(BUILD)/reset-paths
RESET_DEF ?= $(BUILD)/kvpu_top/final/kvpu_top.def
RESET_CLUSTER_LEF ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.lef
RESET_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
RESET_LEFS = $(RESET_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(RESET_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(RESET_LEF_DIR)/fakeram_256x128.lef $(RESET_CLUSTER_LEF)

.PHONY: reset-wires
reset-wires:
	@mkdir -p $(RESET_DIR)
	@LAYOUT_LEFS="$(RESET_LEFS)" LAYOUT_DEF=$(RESET_DEF) LAYOUT_REPORT=$(RESET_DIR)/wires.rpt \
	  $(LAYOUT_VIEWER) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/scripts/reset_wires.tcl \
	  > $(RESET_DIR)/wires.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/wires.log; echo "reset wires: the session failed (see $(RESET_DIR)/wires.log)"; exit 1; }
	@cat $(RESET_DIR)/wires.rpt

# kvpu_top on laypnr: the level rules of flow.mk plus the top's own steps

TOP_SCRATCH = $(KVPU_ROOT)/build/flow_top
TOP_STUB = $(KVPU_ROOT)/flow/kvpu_top/cluster_stub.py

# The cluster's views: those of the routed cluster once its hand-off is
# written, else the estimates from its placement, else a stand-in of the
# planned outline, with the port budgets as its timing.
CLUSTER_FINAL = $(KVPU_ROOT)/build/kvpu_cluster/final
CLUSTER_RESULTS = $(KVPU_ROOT)/build/kvpu_cluster/results/asap7/kvpu_cluster/base
cluster_view = $(firstword $(wildcard $(CLUSTER_FINAL)/$(1) $(CLUSTER_RESULTS)/$(2)) $(TOP_SCRATCH)/$(3))
TOP_CLUSTER_LEF ?= $(call cluster_view,kvpu_cluster.lef,kvpu_cluster.lef,kvpu_cluster.lef)
TOP_CLUSTER_SLOW_LIB ?= $(call cluster_view,kvpu_cluster_slow.lib,kvpu_cluster_slow_estimate.lib,kvpu_cluster_slow.lib)
TOP_CLUSTER_TYPICAL_LIB ?= $(call cluster_view,kvpu_cluster_typical.lib,kvpu_cluster_typical_estimate.lib,kvpu_cluster_slow.lib)
TOP_CLUSTER_FAST_LIB ?= $(call cluster_view,kvpu_cluster_fast.lib,kvpu_cluster_fast_estimate.lib,kvpu_cluster_fast.lib)

# the AXI4 pins in the DMA fabric's order, from the integration notes
TOP_AXI_PIN_ORDER = $(TOP_SCRATCH)/axi_pin_order.txt

kvpu_top_EXTRA = AXI_PIN_ORDER=$(TOP_AXI_PIN_ORDER) CLUSTER_LEF=$(TOP_CLUSTER_LEF) CLUSTER_SLOW_LIB=$(TOP_CLUSTER_SLOW_LIB) \
  CLUSTER_TYPICAL_LIB=$(TOP_CLUSTER_TYPICAL_LIB) CLUSTER_FAST_LIB=$(TOP_CLUSTER_FAST_LIB) $(if $(SPINE_HEIGHT),SPINE_HEIGHT=$(SPINE_HEIGHT))

$(eval $(call pnr_level,kvpu_top,top))
# the top is the last level: no timing views of its own
kvpu_top_VIEW_CORNERS =
$(eval $(call pnr_route_level,kvpu_top,top))

# the outline script and the cluster's views shape the floorplan too
kvpu_top_LAYOUT_FILES += $(KVPU_ROOT)/flow/kvpu_top/outline.py $(TOP_AXI_PIN_ORDER) $(TOP_CLUSTER_LEF) \
  $(TOP_CLUSTER_SLOW_LIB) $(TOP_CLUSTER_FAST_LIB)
$(kvpu_top_STAMPS)/floorplan.hash: $(TOP_AXI_PIN_ORDER) $(TOP_CLUSTER_LEF) $(TOP_CLUSTER_SLOW_LIB) $(TOP_CLUSTER_FAST_LIB)

$(TOP_AXI_PIN_ORDER): $(KVPU_ROOT)/doc/integration.rst $(KVPU_ROOT)/scripts/axi_pins.py
	mkdir -p $(@D)
	$(FLOW_PYTHON) $(KVPU_ROOT)/scripts/axi_pins.py --order $< --print > $@.new
	mv $@.new $@

$(TOP_SCRATCH)/kvpu_cluster.lef $(TOP_SCRATCH)/kvpu_cluster_slow.lib $(TOP_SCRATCH)/kvpu_cluster_fast.lib &: $(TOP_STUB)
	mkdir -p $(TOP_SCRATCH)
	$(FLOW_PYTHON) $(TOP_STUB) --lef $(TOP_SCRATCH)/kvpu_cluster.lef \
	  --lib slow=$(TOP_SCRATCH)/kvpu_cluster_slow.lib fast=$(TOP_SCRATCH)/kvpu_cluster_fast.lib

.PHONY: outline-top spine-route-top
outline-top: $(TOP_CLUSTER_LEF)
	$(FLOW_PYTHON) $(KVPU_ROOT)/flow/kvpu_top/outline.py --explain \
	  --cluster-lef $(TOP_CLUSTER_LEF) --bank-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(if $(SPINE_HEIGHT),--spine $(SPINE_HEIGHT))

# global route of the placed top, which confirms the spine height
$(kvpu_top_REPORTS)/spine_route.rpt: $(kvpu_top_STAMPS)/place.done $(KVPU_ROOT)/flow/kvpu_top/spine_route.tcl \
    $(KVPU_ROOT)/flow/kvpu_top/spine_report.py
	mkdir -p $(kvpu_top_REPORTS)
	LAYOUT_DB=$(kvpu_top_RESULTS)/3_place.odb SPINE_GUIDES=$(kvpu_top_RESULTS)/spine_route.guide \
	  SPINE_CONGESTION=$(kvpu_top_REPORTS)/spine_congestion.rpt \
	  SPINE_ROUTED_DEF=$(kvpu_top_RESULTS)/spine_route.def \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/kvpu_top/spine_route.tcl \
	  2>&1 | tee $(kvpu_top_REPORTS)/spine_route.log
	$(FLOW_PYTHON) $(KVPU_ROOT)/flow/kvpu_top/spine_report.py --log $(kvpu_top_REPORTS)/spine_route.log \
	  --guides $(kvpu_top_RESULTS)/spine_route.guide --def $(kvpu_top_RESULTS)/3_place.def \
	  --congestion $(kvpu_top_REPORTS)/spine_congestion.rpt > $@.new
	mv $@.new $@
	cat $@

spine-route-top: $(kvpu_top_REPORTS)/spine_route.rpt

# placement and power grid from the DEF, congestion from the spine route
.PHONY: pictures-top-spine
pictures-top-spine: $(kvpu_top_REPORTS)/spine_route.rpt
	LAYOUT_LEFS="$$($(kvpu_top_ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(kvpu_top_RESULTS)/3_place.def LAYOUT_PICTURES=$(kvpu_top_REPORTS)/pictures \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init $(KVPU_ROOT)/flow/kvpu_top/pictures.tcl
	$(FLOW_PYTHON) $(KVPU_ROOT)/flow/kvpu_top/congestion_map.py --def $(kvpu_top_RESULTS)/3_place.def \
	  --congestion $(kvpu_top_REPORTS)/spine_congestion.rpt \
	  --bank-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  --png $(kvpu_top_REPORTS)/pictures/top_congestion.png

# the route check and the pictures read the layout and shape none of it
kvpu_top_LAYOUT_FILES := $(filter-out $(addprefix $(KVPU_ROOT)/flow/kvpu_top/,pictures.tcl spine_route.tcl func_timing.tcl), \
  $(kvpu_top_LAYOUT_FILES))

# setup in func mode at the slow corner, from the placed design
TOP_FUNC_SDC ?= $(KVPU_ROOT)/constraints/kvpu_top_func.sdc
.PHONY: timing-func-top
timing-func-top: $(kvpu_top_STAMPS)/place.done
	VIEW_LIBS="$$($(kvpu_top_ORFS) print-SLOW_LIB_FILES | sed 's/^[A-Z_]*: //')" \
	VIEW_SDC=$(TOP_FUNC_SDC) VIEW_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	LAYOUT_DB=$(kvpu_top_RESULTS)/3_place.odb REPORTS_DIR=$(kvpu_top_REPORTS) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/flow/kvpu_top/func_timing.tcl
	cat $(kvpu_top_REPORTS)/3_place_func_wns.rpt $(kvpu_top_REPORTS)/3_place_func_tns.rpt

KVPU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
KVPU_FLOW = $(KVPU_ROOT)/flow
KVPU_PYTHON ?= python3

export PLATFORM = asap7
export DESIGN_NAME = kvpu_top
export DESIGN_NICKNAME = kvpu_top

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(KVPU_ROOT)/build/kvpu_top/synth/synth.v
export SDC_FILE ?= $(firstword $(wildcard $(KVPU_ROOT)/constraints/kvpu_top_flow.sdc) \
                               $(KVPU_ROOT)/constraints/kvpu_top_func.sdc)

# cluster abstract and timing views; the stand-in from cluster_stub.py serves
# until the cluster flow has written its own
CLUSTER_VIEWS ?= $(KVPU_ROOT)/build/flow_top
CLUSTER_LEF ?= $(CLUSTER_VIEWS)/kvpu_cluster.lef
CLUSTER_SLOW_LIB ?= $(CLUSTER_VIEWS)/kvpu_cluster_slow.lib
CLUSTER_FAST_LIB ?= $(CLUSTER_VIEWS)/kvpu_cluster_fast.lib
BANK_LEF = $(FLOW_HOME)/platforms/$(PLATFORM)/lef/fakeram_256x128.lef
BANK_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/fakeram_256x128.lib

# library
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(BANK_LEF) $(CLUSTER_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(CLUSTER_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(CLUSTER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(CLUSTER_FAST_LIB)

# floorplan
# die from the cluster outline and the spine's wiring; the core is the whole
# die, and the macro hook keeps rows only in the spine
export DIE_AREA := $(shell $(KVPU_PYTHON) $(KVPU_FLOW)/kvpu_top/outline.py \
  --cluster-lef $(CLUSTER_LEF) --bank-lef $(BANK_LEF) $(if $(SPINE_HEIGHT),--spine $(SPINE_HEIGHT)))
export CORE_AREA := $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(KVPU_FLOW)/kvpu_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(KVPU_FLOW)/kvpu_top/guides.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export MACRO_PLACE_HALO = 2.0 2.0
export PDN_TCL = $(KVPU_FLOW)/kvpu_top/pdn.tcl
export POST_PDN_TCL = $(KVPU_FLOW)/kvpu_top/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(KVPU_FLOW)/scripts/scan_swap.tcl

# pins
export IO_PLACER_H = M6
export IO_PLACER_V = M7
export PRE_IO_PLACEMENT_TCL = $(KVPU_FLOW)/kvpu_top/pins.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_KEEP_PATTERN = u_reset_*

# spare cells, a group in the rows of each tile of a 6 x 5 grid and one beside
# the dispatcher, the control registers and the crossbar; the control
# registers' group also holds flops on clk_lite
export SPARE_GRID = 6 5
export SPARE_NEAR = dispatch=u_dispatch/* lite=u_lite_regs/* xbar=u_xbar/*
export SPARE_FLOPS = 2
export SPARE_LITE_GROUP = lite
export SPARE_LITE_FLOPS = 6
export SPARE_MIN_GAP = 30

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KVPU_FLOW)/kvpu_top/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.40
export POST_GLOBAL_PLACE_TCL = $(KVPU_FLOW)/scripts/release_regions.tcl
export POST_RESIZE_TCL = $(KVPU_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(KVPU_FLOW)/scripts/place_report.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing (east-west wires stay in the spine, M7 runs over the clusters)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1

# final report
export PRE_FINAL_REPORT_TCL = $(KVPU_FLOW)/kvpu_top/final_rc.tcl

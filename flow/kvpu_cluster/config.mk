KVPU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
KVPU_FLOW = $(KVPU_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = kvpu_cluster
export DESIGN_NICKNAME = kvpu_cluster

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(KVPU_ROOT)/build/kvpu_cluster/synth/synth.v
export SDC_FILE ?= $(firstword $(wildcard $(KVPU_ROOT)/constraints/kvpu_cluster_flow.sdc) \
                               $(KVPU_ROOT)/constraints/kvpu_cluster_func.sdc)

# library: LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner is only written as a timing view for the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline is 1.6:1 with the wide side on the north port edge; the core's
# height over width is a little under 0.625 so that the die, with its margins
# of 2.16 um, comes to 1.6:1 at the core size that 62% gives
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.616
export CORE_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = $(KVPU_FLOW)/kvpu_cluster/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(KVPU_FLOW)/scripts/pdn_block.tcl
export POST_FLOORPLAN_TCL = $(KVPU_FLOW)/scripts/scan_swap.tcl
export POST_PDN_TCL = $(KVPU_FLOW)/kvpu_cluster/post_pdn.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_KEEP_PATTERN = *reset_sync*

# spare cells, a group in the rows of each tile of a 4 x 2 grid and one beside
# the issue stage
export SPARE_GRID = 4 2
export SPARE_NEAR = issue=u_issue/*
export SPARE_FLOPS = 2
export SPARE_MIN_GAP = 20

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KVPU_FLOW)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(KVPU_FLOW)/scripts/release_regions.tcl
export POST_RESIZE_TCL = $(KVPU_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(KVPU_FLOW)/scripts/place_report.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.12
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

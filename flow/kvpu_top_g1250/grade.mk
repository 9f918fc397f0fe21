export DESIGN_NICKNAME = kvpu_top_g1250

# floorplan
# revision A's die, which is also the core, as a fixed value in place of the
# outline that the cluster's abstract and the spine would give
export DIE_AREA = 0 0 370.008 371.250
export CORE_AREA = $(DIE_AREA)

# cluster pins
# Each repair holds the top's side of every cluster pin to the cluster's
# budget. The assigned delays last for one session only, so every stage that
# times or repairs sets them again.
export CLUSTER_VIEW_SDC = $(KVPU_ROOT)/build/kvpu_cluster_g1250/final/kvpu_cluster_g1250_view.sdc
export CLUSTER_CLOCK_REPORT = $(KVPU_ROOT)/build/kvpu_cluster_g1250/reports/asap7/kvpu_cluster_g1250/base/5_grt_clock.rpt
export CLUSTER_BUDGET_MARGIN_PS = 8
export PRE_GLOBAL_PLACE_TCL = $(KVPU_FLOW)/kvpu_top/cluster_budgets.tcl
export POST_RESIZE_TCL = $(KVPU_FLOW)/kvpu_top_g1250/place_repair.tcl
export PRE_CTS_TCL = $(KVPU_FLOW)/kvpu_top_g1250/cts/pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(KVPU_FLOW)/kvpu_top/cluster_budgets.tcl

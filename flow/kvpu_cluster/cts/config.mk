include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

KVPU_CTS = $(KVPU_FLOW)/kvpu_cluster/cts

# clock tree
# the SDC is sourced again once the tree stands, so that the port delays count
# from the registers' mean clock arrival; the flow has dropped SDC_FILE by then
export KVPU_LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(KVPU_CTS)/pre_cts.tcl
export POST_CTS_TCL = $(KVPU_CTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CLOCK_MACRO_MASTERS = fakeram7_256x32
export CLOCK_MACRO_PIN = clk

# repair after the tree
# flat timing across the top reads hold inside a cluster a few ps worse
# than the cluster alone, so hold is padded past the uncertainty by 10 ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
export POST_GLOBAL_ROUTE_TCL = $(KVPU_CTS)/grt_report.tcl

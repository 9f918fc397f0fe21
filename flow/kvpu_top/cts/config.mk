include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

KVPU_CTS = $(KVPU_FLOW)/kvpu_top/cts

# clock tree
# The clusters' clock pins stay on the tree: their views carry the clusters'
# own insertion (min and max clock tree path), so the tree builder balances
# the top's registers to the cluster registers behind each pin. The bank
# macros' pins are taken off and hung on register leaves once the tree
# stands. The SDC is sourced again after the tree, so that the port delays
# count from the registers' mean clock arrival; the flow has dropped
# SDC_FILE by then.
export KVPU_LEVEL_SDC := $(SDC_FILE)
export PRE_CTS_TCL = $(KVPU_CTS)/pre_cts.tcl
export POST_CTS_TCL = $(KVPU_CTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CLOCK_MACRO_MASTERS = fakeram_256x128
export CLOCK_MACRO_PIN = clk

# global route
export POST_GLOBAL_ROUTE_TCL = $(KVPU_CTS)/grt_report.tcl

# the clk_lite registers' aim, under their 450 ps cap at the slow corner
export LITE_TARGET_PS = 410

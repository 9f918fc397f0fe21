include $(dir $(lastword $(MAKEFILE_LIST)))../cts/config.mk

# detailed route and final database
# The cluster's GDS is merged into the top's; the bank macros have no layout
# in the kit, so the GDS keeps them as empty cells and sign-off takes them as
# black boxes.
export ADDITIONAL_GDS = $(KVPU_ROOT)/build/kvpu_cluster/final/kvpu_cluster.gds
export GDS_ALLOW_EMPTY = fakeram.*

# hold repair on the routed database, where extracted parasitics read worse
# than the global route's estimates
export ECO_HOLD_MARGIN = 2

include $(dir $(lastword $(MAKEFILE_LIST)))../cts/config.mk

# detailed route and final database
# The SRAMs have no layout in the kit; the GDS keeps them as empty cells and
# sign-off takes them as black boxes.
export GDS_ALLOW_EMPTY = fakeram.*

# hold repair on the routed database, where extracted parasitics read worse
# than the global route's estimates
export ECO_HOLD_MARGIN = 2

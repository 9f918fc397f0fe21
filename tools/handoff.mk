# the router's sessions that write the hand-off's abstracts, timing views and
# resolved constraints, and the flow settings that name the kit's views

HANDOFF_CORES ?= 4
HANDOFF_SESSION = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_CORES)
HANDOFF_FLOW_PRINT = $(kvpu_cluster_ORFS_FINAL)

grade_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(grade_dir)../../kvpu_top/route/config.mk
include $(grade_dir)../grade.mk

export ADDITIONAL_GDS = $(KVPU_ROOT)/build/kvpu_cluster_g1250/final/kvpu_cluster_g1250.gds

grade_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(grade_dir)../../kvpu_cluster/route/config.mk
include $(grade_dir)../grade.mk

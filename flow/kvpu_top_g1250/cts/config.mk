grade_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(grade_dir)../../kvpu_top/cts/config.mk
include $(grade_dir)../grade.mk

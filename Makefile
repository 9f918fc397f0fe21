SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
LEVELS := kvpu_cluster kvpu_top
SIGNOFF_CORES ?= 8

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: help lock bench-signoff early ci signoff clean

help:
	@echo "make ci             what CI runs: lock, bench, cases, the flow through routing, gates, early sign-off, floorplan checks, equivalence"
	@echo "make signoff        every level and revision B to GDS, the sign-off command at each, and the own checks"
	@echo "make bench-signoff  sign-off's lock, design and bench checks at both levels"
	@echo "make model          the Murphi protocol models (outside CI)"
	@echo "make place-cluster  synthesis and placement of kvpu_cluster"
	@echo "make place-top      synthesis and placement of kvpu_top"
	@echo "make handoff-revb   revision B: the ECO on the routed kvpu_top and its hand-off copy"
	@echo "make handoff        the hand-off views of the cluster, of every top revision and of the g1250 grade, in build/handoff"

lock:
	signoff lock

bench-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench$(if $(MUTANTS),$(comma)mutants) --out $(BUILD)/signoff/$$level.bench; \
	done

comma := ,

ci:
	bash scripts/ci.sh

# the order, overlap and verdicts of make ci, with stand-ins that sleep in
# place of make and the sign-off command, after the check is seen to fail on
# the schedule of tests/cases/ci_schedule_bad
.PHONY: test-ci-schedule
test-ci-schedule:
	python3 tests/ci_schedule/check_schedule.py

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*

# early sign-off on each level's placed DEF
CLUSTER_PLACED := $(BUILD)/kvpu_cluster/results/asap7/kvpu_cluster/base
TOP_PLACED := $(BUILD)/kvpu_top/results/asap7/kvpu_top/base

.PHONY: early-cluster early-top
early-cluster:
	signoff run signoff/kvpu_cluster.toml -j $(SIGNOFF_CORES) --early $(CLUSTER_PLACED)/3_place.def \
	  --out $(BUILD)/signoff/kvpu_cluster.early

# the top reads the routed cluster's views, as its whole run does
early-top:
	signoff run signoff/kvpu_top.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED)/3_place.def \
	  --out $(BUILD)/signoff/kvpu_top.early

# small layout pictures for the documents, scaled from the placement,
# routed-layout and floorplan pictures (make pictures-cluster pictures-top
# pictures-final-cluster pictures-final-top pictures-floorplan-top)
DOC_PICTURE_WIDTH := 560
.PHONY: doc-pictures
doc-pictures:
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  for stage in placed:placement routed:routed floorplan:floorplan; do \
	    source=$(BUILD)/$$level/reports/asap7/$$level/base/pictures/$${stage#*:}.png; \
	    [ -f $$source ] || continue; \
	    klayout -b -rd source=$$source -rd target=doc/images/$${level}_$${stage%%:*}.png \
	      -rd width=$(DOC_PICTURE_WIDTH) -r flow/scripts/scale_picture.py; \
	  done; \
	done

# the routed top's floorplan: clusters, banks, the spine's cells and the pins,
# with wires and the supply grid left out
.PHONY: pictures-floorplan-top
pictures-floorplan-top: $(kvpu_top_STAMPS)/handoff.done
	LAYOUT_LEFS="$$($(kvpu_top_ORFS_FINAL) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(kvpu_top_FINAL)/kvpu_top.def LAYOUT_PICTURE=$(kvpu_top_REPORTS)/pictures/floorplan.png \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init $(KVPU_ROOT)/flow/pictures/floorplan.tcl

# the same of revision B, scaled into doc/images, with the AXI4 pins on the
# west edge
.PHONY: pictures-floorplan-revb
pictures-floorplan-revb: $(REVB_STAMPS)/handoff.done
	LAYOUT_LEFS="$$($(kvpu_top_ORFS_FINAL) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(REVB_FINAL)/kvpu_top.def LAYOUT_PICTURE=$(REVB_REPORTS)/pictures/floorplan.png \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init $(KVPU_ROOT)/flow/pictures/floorplan.tcl
	klayout -b -rd source=$(REVB_REPORTS)/pictures/floorplan.png -rd target=doc/images/kvpu_top_revb_floorplan.png \
	  -rd width=$(DOC_PICTURE_WIDTH) -r flow/scripts/scale_picture.py

# the routed revision B top of the grade, scaled into doc/images
.PHONY: pictures-routed-revb-g1250
pictures-routed-revb-g1250: $(KVPU_ROOT)/build/kvpu_top_revb_g1250/stamps/handoff.done
	mkdir -p $(BUILD)/kvpu_top_revb_g1250/pictures
	LAYOUT_LEFS="$$($(kvpu_top_g1250_ORFS_FINAL) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(BUILD)/kvpu_top_revb_g1250/final/kvpu_top_g1250.def \
	LAYOUT_PICTURE=$(BUILD)/kvpu_top_revb_g1250/pictures/routed.png \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init $(KVPU_ROOT)/flow/pictures/routed.tcl
	klayout -b -rd source=$(BUILD)/kvpu_top_revb_g1250/pictures/routed.png \
	  -rd target=doc/images/kvpu_top_revb_g1250_routed.png -rd width=$(DOC_PICTURE_WIDTH) -r flow/scripts/scale_picture.py

# the die windows that the sign-off DRC runs covered, by level, after the
# script is seen to fail on a run whose window it cannot place
DRC_WINDOWS_BAD := tests/cases/drc_windows_bad
DRC_WINDOWS_OUT := $(BUILD)/drc_windows
.PHONY: drc-windows test-drc-windows
test-drc-windows:
	@mkdir -p $(DRC_WINDOWS_OUT)
	@if python3 scripts/drc_windows.py --jobs 1 $(DRC_WINDOWS_BAD)/run > $(DRC_WINDOWS_OUT)/bad.out 2>&1; then \
	  cat $(DRC_WINDOWS_OUT)/bad.out; echo "drc_windows placed a window that straddles two"; exit 1; fi
	@grep '^FAIL' $(DRC_WINDOWS_OUT)/bad.out > $(DRC_WINDOWS_OUT)/bad.fails || true
	@diff -u $(DRC_WINDOWS_BAD)/expected_failures.txt $(DRC_WINDOWS_OUT)/bad.fails \
	  || { echo "drc_windows failed otherwise than expected"; exit 1; }
	@echo "drc_windows failed on $(DRC_WINDOWS_BAD) as expected"

drc-windows: test-drc-windows
	python3 scripts/drc_windows.py --jobs 4 | tee $(DRC_WINDOWS_OUT)/coverage.txt

# SLVT share of the placed cells, after the check is seen to fail on a layout over the limit
.PHONY: check-vt
check-vt:
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad/bad.def; then \
	  echo "vt_share passed a layout with half its cells SLVT"; exit 1; fi
	python3 scripts/vt_share.py $(CLUSTER_PLACED)/3_place.def
	python3 scripts/vt_share.py $(TOP_PLACED)/3_place.def

# nets that the router's noise cures buffer, by class, after the script is
# seen to fail on layouts and figures that it cannot read and on a layout
# without nets
NOISE_CURES_BAD := tests/cases/noise_cures_bad
NOISE_CURES_OUT := $(BUILD)/noise_cures
.PHONY: test-noise-cures
test-noise-cures:
	@mkdir -p $(NOISE_CURES_OUT)
	@if python3 scripts/noise_cures.py --before $(NOISE_CURES_BAD)/before.def --on $(NOISE_CURES_BAD)/on.def \
	    --off $(NOISE_CURES_BAD)/off.def --lef $(NOISE_CURES_BAD)/cells.lef --lef $(NOISE_CURES_BAD)/missing.lef \
	    --figures-on $(NOISE_CURES_BAD)/on.figures --figures-off $(NOISE_CURES_BAD)/off.figures \
	    --power-on $(NOISE_CURES_BAD)/on.power.json --power-off $(NOISE_CURES_BAD)/off.power.json \
	    > $(NOISE_CURES_OUT)/bad.out 2>&1; then \
	  cat $(NOISE_CURES_OUT)/bad.out; echo "noise_cures read layouts that it cannot read"; exit 1; fi
	@if python3 scripts/noise_cures.py --before $(NOISE_CURES_BAD)/empty.def --on $(NOISE_CURES_BAD)/empty.def \
	    --off $(NOISE_CURES_BAD)/empty.def --lef $(NOISE_CURES_BAD)/cells.lef >> $(NOISE_CURES_OUT)/bad.out 2>&1; then \
	  cat $(NOISE_CURES_OUT)/bad.out; echo "noise_cures passed a layout without nets"; exit 1; fi
	@grep '^FAIL' $(NOISE_CURES_OUT)/bad.out > $(NOISE_CURES_OUT)/bad.fails || true
	@diff -u $(NOISE_CURES_BAD)/expected_failures.txt $(NOISE_CURES_OUT)/bad.fails \
	  || { echo "noise_cures failed otherwise than expected"; exit 1; }
	@echo "noise_cures failed on $(NOISE_CURES_BAD) as expected"

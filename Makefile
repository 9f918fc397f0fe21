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
	@echo "make signoff        every level to GDS, the sign-off command at each, flat timing, scan and reset simulations"
	@echo "make bench-signoff  sign-off's lock, design and bench checks at both levels"
	@echo "make model          the Murphi protocol models (outside CI)"
	@echo "make place-cluster  synthesis and placement of kvpu_cluster"
	@echo "make place-top      synthesis and placement of kvpu_top"

lock:
	signoff lock

bench-signoff:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench$(if $(MUTANTS),$(comma)mutants) --out $(BUILD)/signoff/$$level.bench; \
	done

comma := ,

ci:
	bash scripts/ci.sh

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

# small layout pictures for the documents, scaled from the placement and
# routed-layout pictures (make pictures-cluster pictures-top
# pictures-final-cluster pictures-final-top)
DOC_PICTURE_WIDTH := 560
.PHONY: doc-pictures
doc-pictures:
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  for stage in placed:placement routed:routed; do \
	    source=$(BUILD)/$$level/reports/asap7/$$level/base/pictures/$${stage#*:}.png; \
	    [ -f $$source ] || continue; \
	    klayout -b -rd source=$$source -rd target=doc/images/$${level}_$${stage%%:*}.png \
	      -rd width=$(DOC_PICTURE_WIDTH) -r flow/scripts/scale_picture.py; \
	  done; \
	done

# SLVT share of the placed cells, after the check is seen to fail on a layout over the limit
.PHONY: check-vt
check-vt:
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad/bad.def; then \
	  echo "vt_share passed a layout with half its cells SLVT"; exit 1; fi
	python3 scripts/vt_share.py $(CLUSTER_PLACED)/3_place.def
	python3 scripts/vt_share.py $(TOP_PLACED)/3_place.def

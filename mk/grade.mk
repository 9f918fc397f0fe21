# own checks of the g1250 speed grade, on its routed levels

GRADE_BUILD_CLUSTER = $(BUILD)/kvpu_cluster_g1250
GRADE_BUILD_TOP = $(BUILD)/kvpu_top_g1250
GRADE_CLUSTER_PLACED = $(GRADE_BUILD_CLUSTER)/results/asap7/kvpu_cluster_g1250/base
GRADE_TOP_PLACED = $(GRADE_BUILD_TOP)/results/asap7/kvpu_top_g1250/base

.PHONY: early-cluster-g1250 early-top-g1250 flat-timing-g1250 gatesim-g1250 drop-sum-g1250 checks-g1250

# early sign-off on each grade level's placed DEF
early-cluster-g1250:
	signoff run signoff/kvpu_cluster_g1250.toml -j $(SIGNOFF_CORES) --early $(GRADE_CLUSTER_PLACED)/3_place.def \
	  --out $(BUILD)/signoff/kvpu_cluster-g1250.early

early-top-g1250:
	signoff run signoff/kvpu_top_g1250.toml -j $(SIGNOFF_CORES) --early $(GRADE_TOP_PLACED)/3_place.def \
	  --out $(BUILD)/signoff/kvpu_top-g1250.early

# flat timing at 800 ps with the insertion caps and the reset wires; by
# default on the flow's own netlists and parasitics, and on sign-off's with
# GRADE_FLAT_SIGNOFF=1
GRADE_FLAT_SIGNOFF ?= 0
ifeq ($(GRADE_FLAT_SIGNOFF),1)
GRADE_FLAT_ARGS = FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_typical=TT FLAT_SPEF_TAG_fast=FF \
  FLAT_TOP_NETLIST=$(BUILD)/signoff/kvpu_top-g1250/layout/final.v \
  FLAT_TOP_SPEF=$(BUILD)/signoff/kvpu_top-g1250/parasitics/%.spef \
  FLAT_BLOCK_NETLIST=$(BUILD)/signoff/kvpu_cluster-g1250/layout/final.v \
  FLAT_BLOCK_SPEF=$(BUILD)/signoff/kvpu_cluster-g1250/parasitics/%.spef
else
GRADE_FLAT_ARGS = FLAT_TOP_NETLIST=$(GRADE_BUILD_TOP)/final/kvpu_top_g1250.v \
  FLAT_TOP_SPEF=$(GRADE_BUILD_TOP)/final/kvpu_top_g1250.spef \
  FLAT_BLOCK_NETLIST=$(GRADE_BUILD_CLUSTER)/final/kvpu_cluster_g1250.v \
  FLAT_BLOCK_SPEF=$(GRADE_BUILD_CLUSTER)/final/kvpu_cluster_g1250_%.spef
endif
flat-timing-g1250:
	KVPU_GRADE=g1250 $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat-g1250 $(GRADE_FLAT_ARGS)

# scan shift through every chain and the four-state reset run, on both
# levels' routed netlists
gatesim-g1250:
	$(MAKE) --no-print-directory scan-shift-cluster scan-shift-top reset-x-cluster reset-x-top \
	  GATESIM_DIR=$(BUILD)/gatesim-g1250 \
	  GATESIM_CLUSTER_NETLIST=$(GRADE_BUILD_CLUSTER)/final/kvpu_cluster_g1250.v \
	  GATESIM_CLUSTER_CHAINS=$(GRADE_BUILD_CLUSTER)/reports/asap7/kvpu_cluster_g1250/base/3_scan_chains.rpt \
	  GATESIM_TOP_NETLIST=$(GRADE_BUILD_TOP)/final/kvpu_top_g1250.v \
	  GATESIM_TOP_CHAINS=$(GRADE_BUILD_TOP)/reports/asap7/kvpu_top_g1250/base/3_scan_chains.rpt

# the drop of both levels added per rail, from their sign-off reports
drop-sum-g1250:
	$(MAKE) --no-print-directory drop-sum DROP_BLOCK_REPORT=$(BUILD)/signoff/kvpu_cluster-g1250/report.json \
	  DROP_TOP_REPORTS=$(BUILD)/signoff/kvpu_top-g1250/report.json

# the top's share of the period at every cluster pin against the cluster's
# own budget for the port, after the check is seen to fail on release 1.2's
# shares
CLUSTER_SHARES_BAD := tests/cases/cluster_shares_bad
.PHONY: test-cluster-shares check-cluster-shares-g1250
test-cluster-shares:
	@mkdir -p $(BUILD)/grade
	@if python3 scripts/check_cluster_shares.py --shares $(CLUSTER_SHARES_BAD)/shares.tsv \
	     --sdc $(CLUSTER_SHARES_BAD)/view.sdc > $(BUILD)/grade/cluster_shares_bad.out 2>&1; then \
	  cat $(BUILD)/grade/cluster_shares_bad.out; echo "FAIL test-cluster-shares: shares over budget passed"; exit 1; fi
	@grep '^FAIL shares' $(BUILD)/grade/cluster_shares_bad.out > $(BUILD)/grade/cluster_shares_bad.fails || true
	@diff -u $(CLUSTER_SHARES_BAD)/expected_failures.txt $(BUILD)/grade/cluster_shares_bad.fails \
	  || { echo "FAIL test-cluster-shares: the check failed otherwise than expected"; exit 1; }
	@echo "PASS test-cluster-shares: the check failed on $(CLUSTER_SHARES_BAD) as expected"

check-cluster-shares-g1250: test-cluster-shares cluster-shares-g1250
	python3 scripts/check_cluster_shares.py --shares $(BUILD)/grade/cluster_shares.rpt.tsv \
	  --sdc $(GRADE_BUILD_CLUSTER)/final/kvpu_cluster_g1250_view.sdc --report $(BUILD)/grade/cluster_shares_check.rpt

# The grade's revision A must leave the ECO the slack that the release's
# pin move took: port-slack-release on the release's revisions A and B at
# release 1.2 gave 9.3 ps on the AXI4 inputs, 48.9 ps on the AXI4 outputs
# and 0.2 ps on the link inputs. The check is first seen to fail on the
# grade's revision A of release 1.2, laid out at 40%.
REVB_MARGINS := axi_input=9.3 axi_output=48.9 link_input=0.2
PORT_SLACK_BAD := tests/cases/port_slack_bad
.PHONY: test-revb-margin check-revb-margin-g1250
test-revb-margin:
	@mkdir -p $(BUILD)/grade
	@if python3 scripts/check_port_slack.py $(PORT_SLACK_BAD)/port_slack.rpt $(addprefix --margin ,$(REVB_MARGINS)) \
	     > $(BUILD)/grade/port_slack_bad.out 2>&1; then \
	  cat $(BUILD)/grade/port_slack_bad.out; echo "FAIL test-revb-margin: slack short of its margin passed"; exit 1; fi
	@grep '^FAIL port_slack\.' $(BUILD)/grade/port_slack_bad.out > $(BUILD)/grade/port_slack_bad.fails || true
	@diff -u $(PORT_SLACK_BAD)/expected_failures.txt $(BUILD)/grade/port_slack_bad.fails \
	  || { echo "FAIL test-revb-margin: the check failed otherwise than expected"; exit 1; }
	@echo "PASS test-revb-margin: the check failed on $(PORT_SLACK_BAD) as expected"

check-revb-margin-g1250: test-revb-margin port-slack-g1250
	python3 scripts/check_port_slack.py $(BUILD)/grade/port_slack_g1250.rpt $(addprefix --margin ,$(REVB_MARGINS))

# the layout checks of both grade levels, after the release's are built
checks-g1250: check-synth-g1250
	$(MAKE) --no-print-directory check-floorplan-cluster-g1250 check-floorplan-top-g1250 \
	  check-final-cluster-g1250 check-final-top-g1250 check-spares-cluster-g1250 check-spares-top-g1250 \
	  check-grade-pins check-cluster-shares-g1250 check-revb-margin-g1250

# The release's constraints must read as before the grade's period table:
# each func and flow SDC of commit SDC_REF and of the working tree, written
# out on the release's routed layouts with the grade unset, must match line
# for line. SDC_COMPARE_GRADE=g1250 writes the working tree's at the grade,
# which must fail.
SDC_REF ?= a7ea7a6
SDC_COMPARE_GRADE ?=
SDC_COMPARE_DIR = $(BUILD)/sdc_compare
SDC_COMPARE_CASES = kvpu_cluster_func:kvpu_cluster kvpu_cluster_flow:kvpu_cluster kvpu_top_func:kvpu_top \
  kvpu_top_flow:kvpu_top kvpu_top_revb_func:kvpu_top_revb
sdc_compare_db = $(if $(filter kvpu_top_revb,$(1)),$(BUILD)/kvpu_top_revb/results/asap7/kvpu_top/base/6_final.odb,$(BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb)
sdc_compare_spef = $(if $(filter kvpu_top_revb,$(1)),$(BUILD)/kvpu_top_revb/final/kvpu_top.spef,$(BUILD)/$(1)/final/$(1)$(if $(filter kvpu_cluster,$(1)),_slow).spef)
sdc_compare_libs = $(if $(filter kvpu_cluster,$(1)),$(HANDOFF_CLUSTER_MACRO_LIBS),$(call handoff_top_macro_libs,slow))

.PHONY: compare-sdc-release
compare-sdc-release: $(BUILD)/handoff/work/kit.sh $(BUILD)/handoff/kvpu_cluster/kvpu_cluster_slow.lib
	@mkdir -p $(SDC_COMPARE_DIR)/ref
	@status=0; \
	for case in $(SDC_COMPARE_CASES); do \
	  sdc=$${case%%:*}; level=$${case#*:}; \
	  git show $(SDC_REF):constraints/$$sdc.sdc > $(SDC_COMPARE_DIR)/ref/$$sdc.sdc || exit 1; \
	  case $$level in \
	    kvpu_cluster) db=$(call sdc_compare_db,kvpu_cluster); spef=$(call sdc_compare_spef,kvpu_cluster); \
	      libs="$(call sdc_compare_libs,kvpu_cluster)";; \
	    kvpu_top) db=$(call sdc_compare_db,kvpu_top); spef=$(call sdc_compare_spef,kvpu_top); \
	      libs="$(call sdc_compare_libs,kvpu_top)";; \
	    *) db=$(call sdc_compare_db,kvpu_top_revb); spef=$(call sdc_compare_spef,kvpu_top_revb); \
	      libs="$(call sdc_compare_libs,kvpu_top)";; \
	  esac; \
	  for side in ref now; do \
	    input=constraints/$$sdc.sdc; [ $$side = ref ] && input=$(SDC_COMPARE_DIR)/ref/$$sdc.sdc; \
	    grade=; [ $$side = now ] && [ -n "$(SDC_COMPARE_GRADE)" ] && grade=KVPU_GRADE=$(SDC_COMPARE_GRADE); \
	    . $(BUILD)/handoff/work/kit.sh && env -u KVPU_GRADE $$grade HANDOFF_LIBS="$$KIT_LIBS_slow $$libs" LAYOUT_DB=$$db HANDOFF_SPEF=$$spef \
	      HANDOFF_SDC=$$input HANDOFF_SDC_OUT=$(SDC_COMPARE_DIR)/$${sdc}_$$side.sdc \
	      $(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(SDC_COMPARE_DIR)/$${sdc}_$$side.log 2>&1 \
	      || { echo "FAIL $$sdc: $$side could not be written (see $(SDC_COMPARE_DIR)/$${sdc}_$$side.log)"; status=1; continue 2; }; \
	  done; \
	  if diff -q <(grep -v '^#' $(SDC_COMPARE_DIR)/$${sdc}_ref.sdc) <(grep -v '^#' $(SDC_COMPARE_DIR)/$${sdc}_now.sdc) > /dev/null; then \
	    echo "PASS $$sdc: $$(grep -vc '^#' $(SDC_COMPARE_DIR)/$${sdc}_now.sdc) lines as at $(SDC_REF)"; \
	  else echo "FAIL $$sdc: differs from $(SDC_REF)"; status=1; fi; \
	done; \
	exit $$status

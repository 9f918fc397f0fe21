# checks of the revision B top against revision A and the Integration notes;
# each is first seen to fail on its bad case

REVB_CHECK_DIR ?= $(BUILD)/revb_checks
REVB_CHECK_BEFORE ?= $(BUILD)/kvpu_top/final/kvpu_top.def
REVB_CHECK_DEF ?= $(BUILD)/kvpu_top_revb/final/kvpu_top.def
REVB_CHECK_LEFS ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.lef
INTEGRATION_NOTES := doc/integration.rst
DROP_BLOCK_REPORT ?= $(BUILD)/signoff/kvpu_cluster/report.json
DROP_TOP_REPORTS ?= $(BUILD)/signoff/kvpu_top/report.json $(BUILD)/signoff/kvpu_top-revb/report.json

.PHONY: revb-checks test-revb-checks
.PHONY: cluster-instances test-cluster-instances axi-pins test-axi-pins drop-sum test-drop-sum
.PHONY: trace-compare test-trace-compare

revb-checks: cluster-instances axi-pins drop-sum trace-compare

test-revb-checks: test-cluster-instances test-axi-pins test-drop-sum test-trace-compare

# $(1) check, $(2) bad case folder, $(3) output file: the FAIL lines must be those expected
define expect_failures
grep '^FAIL' $(3) > $(3).fails || true; \
diff -u $(2)/expected_failures.txt $(3).fails || { echo "FAIL $(1): the check failed otherwise than expected"; exit 1; }; \
echo "PASS $(1): the check failed on $(2) as expected"
endef

# cluster instances
CLUSTER_INSTANCES_BAD := tests/cases/cluster_instances_bad

test-cluster-instances:
	@mkdir -p $(REVB_CHECK_DIR)
	@if python3 scripts/cluster_instances.py --before $(CLUSTER_INSTANCES_BAD)/before.def \
	     --after $(CLUSTER_INSTANCES_BAD)/after.def > $(REVB_CHECK_DIR)/cluster_instances_bad.out 2>&1; then \
	  cat $(REVB_CHECK_DIR)/cluster_instances_bad.out; echo "FAIL test-cluster-instances: moved clusters passed"; exit 1; fi
	@$(call expect_failures,test-cluster-instances,$(CLUSTER_INSTANCES_BAD),$(REVB_CHECK_DIR)/cluster_instances_bad.out)

cluster-instances: test-cluster-instances
	python3 scripts/cluster_instances.py --before $(REVB_CHECK_BEFORE) --after $(REVB_CHECK_DEF) \
	  --report $(REVB_CHECK_DIR)/cluster_instances.rpt

# AXI4 system port pins. Beside the hand-written bad case, two layouts are
# made here from the pin order: every pin on the west edge at the table's
# pitch, centred on the spine of the bad case's die, which must pass, and the
# same with axi_wdata[5] and axi_wdata[6] swapped by sed, which must fail on
# their order alone.
AXI_PINS_BAD := tests/cases/axi_pins_bad
AXI_PINS_FIRST_Y := 116892
AXI_PINS_PITCH := 336

test-axi-pins:
	@mkdir -p $(REVB_CHECK_DIR)
	@if python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --def $(AXI_PINS_BAD)/bad.def \
	     --lef $(AXI_PINS_BAD)/blocks.lef > $(REVB_CHECK_DIR)/axi_pins_bad.out 2>&1; then \
	  cat $(REVB_CHECK_DIR)/axi_pins_bad.out; echo "FAIL test-axi-pins: bad.def passed"; exit 1; fi
	@$(call expect_failures,test-axi-pins,$(AXI_PINS_BAD),$(REVB_CHECK_DIR)/axi_pins_bad.out)
	@{ sed -n '1,/^END COMPONENTS/p' $(AXI_PINS_BAD)/bad.def; \
	   python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --print \
	   | awk -v first=$(AXI_PINS_FIRST_Y) -v pitch=$(AXI_PINS_PITCH) \
	       '{ pins[NR] = $$0 } END { print "PINS " NR " ;"; \
	          for (i = 1; i <= NR; i++) printf "    - %s + NET %s + USE SIGNAL + PORT + LAYER M4 ( -64 -12 ) ( 64 12 ) + FIXED ( 64 %d ) N ;\n", \
	            pins[i], pins[i], first + (i - 1) * pitch; \
	          print "END PINS"; print "END DESIGN" }'; } > $(REVB_CHECK_DIR)/axi_pins_good.def
	@python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --def $(REVB_CHECK_DIR)/axi_pins_good.def \
	  --lef $(AXI_PINS_BAD)/blocks.lef > $(REVB_CHECK_DIR)/axi_pins_good.out 2>&1 \
	  || { cat $(REVB_CHECK_DIR)/axi_pins_good.out; echo "FAIL test-axi-pins: the pins in order failed"; exit 1; }
	@sed -e 's/axi_wdata\[5\] /SWAP /g' -e 's/axi_wdata\[6\] /axi_wdata[5] /g' -e 's/SWAP /axi_wdata[6] /g' \
	  $(REVB_CHECK_DIR)/axi_pins_good.def > $(REVB_CHECK_DIR)/axi_pins_swapped.def
	@if python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --def $(REVB_CHECK_DIR)/axi_pins_swapped.def \
	     --lef $(AXI_PINS_BAD)/blocks.lef > $(REVB_CHECK_DIR)/axi_pins_swapped.out 2>&1; then \
	  cat $(REVB_CHECK_DIR)/axi_pins_swapped.out; echo "FAIL test-axi-pins: two swapped pins passed"; exit 1; fi
	@grep '^FAIL' $(REVB_CHECK_DIR)/axi_pins_swapped.out | grep -v '^FAIL axi_pins:' \
	  | grep -q -x 'FAIL pins.order: 1 neighbour pair out of order from the south end (axi_wdata\[6\] not beyond axi_wdata\[5\])' \
	  && [ $$(grep -c '^FAIL' $(REVB_CHECK_DIR)/axi_pins_swapped.out) -eq 2 ] \
	  || { cat $(REVB_CHECK_DIR)/axi_pins_swapped.out; echo "FAIL test-axi-pins: the swap was not found alone"; exit 1; }
	@echo "PASS test-axi-pins: all pins in order passed, and two swapped pins failed"

axi-pins: test-axi-pins
	python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --def $(REVB_CHECK_DEF) \
	  $(addprefix --lef ,$(REVB_CHECK_LEFS)) --report $(REVB_CHECK_DIR)/axi_pins.rpt

# static drop of both levels together, for each top run
DROP_SUM_BAD := tests/cases/drop_sum_bad

test-drop-sum:
	@mkdir -p $(REVB_CHECK_DIR)
	@rm -f $(REVB_CHECK_DIR)/drop_sum_bad.out
	@for top in $(DROP_SUM_BAD)/top_*.json; do \
	  if python3 scripts/drop_sum.py --block $(DROP_SUM_BAD)/block.json --top $$top >> $(REVB_CHECK_DIR)/drop_sum_bad.out 2>&1; then \
	    cat $(REVB_CHECK_DIR)/drop_sum_bad.out; echo "FAIL test-drop-sum: $$top passed"; exit 1; fi; \
	done
	@$(call expect_failures,test-drop-sum,$(DROP_SUM_BAD),$(REVB_CHECK_DIR)/drop_sum_bad.out)

drop-sum: test-drop-sum
	@status=0; \
	for top in $(DROP_TOP_REPORTS); do \
	  run=$$(basename $$(dirname $$top)); \
	  python3 scripts/drop_sum.py --block $(DROP_BLOCK_REPORT) --top $$top \
	    --report $(REVB_CHECK_DIR)/drop_sum_$$run.rpt || status=1; \
	done; \
	exit $$status

# port latency: the same handshakes at the same edges on both netlists
TRACE_COMPARE_BAD := tests/cases/trace_compare_bad

test-trace-compare:
	@mkdir -p $(REVB_CHECK_DIR)
	@if python3 scripts/trace_compare.py --before $(TRACE_COMPARE_BAD)/before --after $(TRACE_COMPARE_BAD)/after \
	     > $(REVB_CHECK_DIR)/trace_compare_bad.out 2>&1; then \
	  cat $(REVB_CHECK_DIR)/trace_compare_bad.out; echo "FAIL test-trace-compare: a late handshake passed"; exit 1; fi
	@$(call expect_failures,test-trace-compare,$(TRACE_COMPARE_BAD),$(REVB_CHECK_DIR)/trace_compare_bad.out)

# the two sets of runs go one after the other, each on the simulator's own threads
trace-compare: test-trace-compare
	$(MAKE) --no-print-directory port-traces-reva
	$(MAKE) --no-print-directory port-traces-revb
	python3 scripts/trace_compare.py --before $(TRACE_DIR)/reva --after $(TRACE_DIR)/revb \
	  --report $(REVB_CHECK_DIR)/trace_compare.rpt

# Revision B of speed grade g1250, held to the grade's revision A and to the
# release's revision B. The count of cells added and moved and the frozen
# clock tree are left to the sign-off's [frozen] table and its goal. The
# checks that read a sign-off report are kept apart from those that need
# only the layout.
GRADE_REVB_CHECK_DIR ?= $(BUILD)/revb_g1250_checks
GRADE_REVB_FINAL = $(BUILD)/kvpu_top_revb_g1250/final
GRADE_REVB_DEF = $(GRADE_REVB_FINAL)/kvpu_top_g1250.def
GRADE_REVB_NETLIST = $(GRADE_REVB_FINAL)/kvpu_top_g1250.v
GRADE_REVB_BEFORE = $(BUILD)/kvpu_top_g1250/final/kvpu_top_g1250.def
GRADE_REVB_BEFORE_NETLIST = $(BUILD)/kvpu_top_g1250/final/kvpu_top_g1250.v
GRADE_REVB_CLUSTER = $(BUILD)/kvpu_cluster_g1250/final/kvpu_cluster_g1250
GRADE_REVB_CHAINS = $(BUILD)/kvpu_top_g1250/reports/asap7/kvpu_top_g1250/base/3_scan_chains.rpt
GRADE_REVB_CLUSTER_CHAINS = $(BUILD)/kvpu_cluster_g1250/reports/asap7/kvpu_cluster_g1250/base/3_scan_chains.rpt
REVB_RELEASE_DEF ?= $(BUILD)/kvpu_top_revb/final/kvpu_top.def

.PHONY: checks-revb-g1250 checks-revb-g1250-signoff test-revb-g1250-checks
.PHONY: check-spares-revb-g1250 cluster-instances-revb-g1250 axi-pins-revb-g1250 revb-pins-g1250 test-revb-pins-g1250
.PHONY: flat-timing-revb-g1250 gatesim-revb-g1250 trace-compare-revb-g1250 drop-sum-revb-g1250 test-vt-share

# the bad case of every check below, without a layout
test-revb-g1250-checks: test-check-floorplan test-vt-share test-spares test-cluster-instances test-axi-pins \
  test-revb-pins-g1250 test-flat-timing scan-shift-bad reset-x-bad test-trace-compare test-drop-sum

test-vt-share:
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad/bad.def > /dev/null; then \
	  echo "FAIL test-vt-share: vt_share passed a layout with half its cells SLVT"; exit 1; fi
	@echo "PASS test-vt-share: vt_share failed on tests/cases/vt_share_bad as expected"

# every check runs, and the target fails if any of them failed
checks-revb-g1250: test-revb-g1250-checks
	@status=0; \
	for check in check-final-revb-g1250 check-spares-revb-g1250 cluster-instances-revb-g1250 axi-pins-revb-g1250 \
	    revb-pins-g1250 flat-timing-revb-g1250 gatesim-revb-g1250 trace-compare-revb-g1250; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL checks-revb-g1250: $$check"; status=1; }; \
	done; \
	exit $$status

checks-revb-g1250-signoff: test-revb-g1250-checks
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-revb-g1250 GRADE_REVB_FLAT_SIGNOFF=1 \
	  || { echo "FAIL checks-revb-g1250-signoff: flat-timing-revb-g1250"; status=1; }; \
	$(MAKE) --no-print-directory drop-sum-revb-g1250 || { echo "FAIL checks-revb-g1250-signoff: drop-sum-revb-g1250"; status=1; }; \
	exit $$status

check-spares-revb-g1250: test-spares
	$(call check_spares,kvpu_top_g1250,$(GRADE_REVB_FINAL),$(GRADE_REVB_CLUSTER).lef,$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top_revb_g1250)

# the clusters stand as in the grade's revision A
cluster-instances-revb-g1250: test-cluster-instances
	@mkdir -p $(GRADE_REVB_CHECK_DIR)
	python3 scripts/cluster_instances.py --before $(GRADE_REVB_BEFORE) --after $(GRADE_REVB_DEF) \
	  --report $(GRADE_REVB_CHECK_DIR)/cluster_instances.rpt

axi-pins-revb-g1250: test-axi-pins
	@mkdir -p $(GRADE_REVB_CHECK_DIR)
	python3 scripts/axi_pins.py --order $(INTEGRATION_NOTES) --def $(GRADE_REVB_DEF) --lef $(GRADE_REVB_CLUSTER).lef \
	  --report $(GRADE_REVB_CHECK_DIR)/axi_pins.rpt

# every pin, the die and the supply pins as in the release's revision B
REVB_PINS_BAD := tests/cases/revb_pins_bad

test-revb-pins-g1250:
	@mkdir -p $(GRADE_REVB_CHECK_DIR)
	@python3 scripts/check_grade_pins.py --top-def $(REVB_PINS_BAD)/release.def $(REVB_PINS_BAD)/release.def \
	  > $(GRADE_REVB_CHECK_DIR)/revb_pins_good.out 2>&1 \
	  || { cat $(GRADE_REVB_CHECK_DIR)/revb_pins_good.out; echo "FAIL test-revb-pins-g1250: the release layout failed against itself"; exit 1; }
	@if python3 scripts/check_grade_pins.py --top-def $(REVB_PINS_BAD)/grade.def $(REVB_PINS_BAD)/release.def \
	     > $(GRADE_REVB_CHECK_DIR)/revb_pins_bad.out 2>&1; then \
	  cat $(GRADE_REVB_CHECK_DIR)/revb_pins_bad.out; echo "FAIL test-revb-pins-g1250: a moved pin passed"; exit 1; fi
	@$(call expect_failures,test-revb-pins-g1250,$(REVB_PINS_BAD),$(GRADE_REVB_CHECK_DIR)/revb_pins_bad.out)

revb-pins-g1250: test-revb-pins-g1250
	@mkdir -p $(GRADE_REVB_CHECK_DIR)
	python3 scripts/check_grade_pins.py --top-def $(GRADE_REVB_DEF) $(REVB_RELEASE_DEF) \
	  > $(GRADE_REVB_CHECK_DIR)/revb_pins.rpt 2>&1 || status=$$?; \
	cat $(GRADE_REVB_CHECK_DIR)/revb_pins.rpt; exit $${status:-0}

# flat timing at 800 ps with the insertion caps and the reset wires, on the
# flow's netlists and parasitics, or on sign-off's with GRADE_REVB_FLAT_SIGNOFF=1
GRADE_REVB_FLAT_SIGNOFF ?= 0
ifeq ($(GRADE_REVB_FLAT_SIGNOFF),1)
GRADE_REVB_FLAT_ARGS = FLAT_DIR=$(BUILD)/flat-revb-g1250-signoff \
  FLAT_SPEF_TAG_slow=SS FLAT_SPEF_TAG_typical=TT FLAT_SPEF_TAG_fast=FF \
  FLAT_TOP_NETLIST=$(BUILD)/signoff/kvpu_top-revb-g1250/layout/final.v \
  FLAT_TOP_SPEF=$(BUILD)/signoff/kvpu_top-revb-g1250/parasitics/%.spef \
  FLAT_BLOCK_NETLIST=$(BUILD)/signoff/kvpu_cluster-g1250/layout/final.v \
  FLAT_BLOCK_SPEF=$(BUILD)/signoff/kvpu_cluster-g1250/parasitics/%.spef
else
GRADE_REVB_FLAT_ARGS = FLAT_DIR=$(BUILD)/flat-revb-g1250 \
  FLAT_TOP_NETLIST=$(GRADE_REVB_NETLIST) FLAT_TOP_SPEF=$(GRADE_REVB_FINAL)/kvpu_top_g1250.spef \
  FLAT_BLOCK_NETLIST=$(GRADE_REVB_CLUSTER).v FLAT_BLOCK_SPEF=$(GRADE_REVB_CLUSTER)_%.spef
endif
flat-timing-revb-g1250:
	KVPU_GRADE=g1250 $(MAKE) --no-print-directory flat-timing FLAT_SDC_func=$(KVPU_ROOT)/constraints/kvpu_top_revb_func.sdc \
	  $(GRADE_REVB_FLAT_ARGS)

# Scan shift through every chain and the four-state reset run on the top's
# routed netlist. The chains run through the grade's clusters, whose own runs
# are those of gatesim-g1250.
gatesim-revb-g1250:
	$(MAKE) --no-print-directory scan-shift-top reset-x-top GATESIM_DIR=$(BUILD)/gatesim-revb-g1250 \
	  GATESIM_CLUSTER_NETLIST=$(GRADE_REVB_CLUSTER).v GATESIM_CLUSTER_CHAINS=$(GRADE_REVB_CLUSTER_CHAINS) \
	  GATESIM_TOP_NETLIST=$(GRADE_REVB_NETLIST) GATESIM_TOP_CHAINS=$(GRADE_REVB_CHAINS)

# Port latency: the same handshakes at the same edges on the grade's
# revision A and B netlists. Both run the patched testbench and cases, which
# the grade's function needs, and each run must pass.
GRADE_REVB_TRACE_DIR ?= $(BUILD)/port_trace_g1250
GRADE_REVB_TRACE_TESTS ?= axi lite

.PHONY: port-traces-g1250-reva port-traces-g1250-revb
port-traces-g1250-reva port-traces-g1250-revb: GATESIM_DIR = $(GRADE_REVB_TRACE_DIR)
port-traces-g1250-reva port-traces-g1250-revb: ECO_TRACE_DIR = $(GRADE_REVB_TRACE_DIR)
port-traces-g1250-reva port-traces-g1250-revb: ECO_TRACE_TESTS = $(GRADE_REVB_TRACE_TESTS)
port-traces-g1250-reva port-traces-g1250-revb: GATESIM_CLUSTER_NETLIST = $(GRADE_REVB_CLUSTER).v

port-traces-g1250-reva: eco-cases
	@$(call eco_traces,reva,$(GRADE_REVB_BEFORE_NETLIST))

port-traces-g1250-revb: eco-cases
	@$(call eco_traces,revb,$(GRADE_REVB_NETLIST))

trace-compare-revb-g1250: test-trace-compare
	@mkdir -p $(GRADE_REVB_CHECK_DIR)
	@status=0; \
	$(MAKE) --no-print-directory port-traces-g1250-reva || status=1; \
	$(MAKE) --no-print-directory port-traces-g1250-revb || status=1; \
	for side in reva revb; do \
	  for test in $(GRADE_REVB_TRACE_TESTS); do \
	    grep -q -E "^$$test pass [0-9.]+$$" $(GRADE_REVB_TRACE_DIR)/$$side/runs.txt \
	      || { echo "FAIL trace-compare-revb-g1250: $$test on $$side did not pass the testbench"; status=1; }; \
	  done; \
	done; \
	python3 scripts/trace_compare.py --before $(GRADE_REVB_TRACE_DIR)/reva --after $(GRADE_REVB_TRACE_DIR)/revb \
	  --report $(GRADE_REVB_CHECK_DIR)/trace_compare.rpt || status=1; \
	exit $$status

# static drop of both levels together, from their sign-off reports
drop-sum-revb-g1250:
	$(MAKE) --no-print-directory drop-sum DROP_BLOCK_REPORT=$(BUILD)/signoff/kvpu_cluster-g1250/report.json \
	  DROP_TOP_REPORTS=$(BUILD)/signoff/kvpu_top-revb-g1250/report.json

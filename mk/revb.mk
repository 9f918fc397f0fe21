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

# pins of the speed grade's hand-off views against the release's, after the
# check is seen to fail on its bad case

SPEED_GRADE ?= g1250
GRADE_PINS_DIR ?= $(BUILD)/grade_pins
GRADE_CLUSTER_LEF ?= $(BUILD)/kvpu_cluster_$(SPEED_GRADE)/final/kvpu_cluster_$(SPEED_GRADE).lef
GRADE_TOP_DEF ?= $(BUILD)/kvpu_top_$(SPEED_GRADE)/final/kvpu_top_$(SPEED_GRADE).def
RELEASE_CLUSTER_LEF ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.lef
RELEASE_TOP_DEF ?= $(BUILD)/kvpu_top/final/kvpu_top.def

GRADE_PINS_BAD := tests/cases/grade_pins_bad

.PHONY: test-grade-pins check-grade-pins

# The bad case must fail with exactly the expected lines, and the release
# case must pass against itself. A missing abstract, an abstract without a
# macro and a layout with an unreadable pin must each stop the check.
test-grade-pins:
	@mkdir -p $(GRADE_PINS_DIR)
	@if python3 scripts/check_grade_pins.py \
	     --cluster-lef $(GRADE_PINS_BAD)/grade.lef $(GRADE_PINS_BAD)/release.lef \
	     --top-def $(GRADE_PINS_BAD)/grade.def $(GRADE_PINS_BAD)/release.def > $(GRADE_PINS_DIR)/bad.out 2>&1; then \
	  cat $(GRADE_PINS_DIR)/bad.out; echo "FAIL test-grade-pins: the bad case passed"; exit 1; fi
	@cat $(GRADE_PINS_DIR)/bad.out
	@grep '^FAIL' $(GRADE_PINS_DIR)/bad.out > $(GRADE_PINS_DIR)/bad.fails || true
	@diff -u $(GRADE_PINS_BAD)/expected_failures.txt $(GRADE_PINS_DIR)/bad.fails \
	  || { echo "FAIL test-grade-pins: the check failed otherwise than expected"; exit 1; }
	@tail -n 1 $(GRADE_PINS_DIR)/bad.out | grep -q '^GRADE PINS FAIL: ' \
	  || { tail -n 1 $(GRADE_PINS_DIR)/bad.out; echo "FAIL test-grade-pins: no GRADE PINS FAIL verdict"; exit 1; }
	@python3 scripts/check_grade_pins.py \
	  --cluster-lef $(GRADE_PINS_BAD)/release.lef $(GRADE_PINS_BAD)/release.lef \
	  --top-def $(GRADE_PINS_BAD)/release.def $(GRADE_PINS_BAD)/release.def > $(GRADE_PINS_DIR)/good.out 2>&1 \
	  || { cat $(GRADE_PINS_DIR)/good.out; echo "FAIL test-grade-pins: the release case failed against itself"; exit 1; }
	@tail -n 1 $(GRADE_PINS_DIR)/good.out | grep -q '^GRADE PINS PASS: ' \
	  || { tail -n 1 $(GRADE_PINS_DIR)/good.out; echo "FAIL test-grade-pins: no GRADE PINS PASS verdict"; exit 1; }
	@sed '/^MACRO /,/^END kvpu_cluster/d' $(GRADE_PINS_BAD)/release.lef > $(GRADE_PINS_DIR)/no_macro.lef
	@sed '/- axi_awvalid /,/FIXED/s/( 64 12 )/( 64 )/' $(GRADE_PINS_BAD)/release.def > $(GRADE_PINS_DIR)/unread_pin.def
	@for inputs in "--cluster-lef $(GRADE_PINS_DIR)/no_such_abstract.lef $(GRADE_PINS_BAD)/release.lef" \
	               "--cluster-lef $(GRADE_PINS_DIR)/no_macro.lef $(GRADE_PINS_BAD)/release.lef" \
	               "--top-def $(GRADE_PINS_DIR)/unread_pin.def $(GRADE_PINS_BAD)/release.def"; do \
	  if python3 scripts/check_grade_pins.py $$inputs > $(GRADE_PINS_DIR)/broken.out 2>&1; then \
	    cat $(GRADE_PINS_DIR)/broken.out; echo "FAIL test-grade-pins: $$inputs passed"; exit 1; fi; \
	  grep -q '^FAIL grade_pins: could not run: ' $(GRADE_PINS_DIR)/broken.out \
	    && tail -n 1 $(GRADE_PINS_DIR)/broken.out | grep -q '^GRADE PINS FAIL: could not run$$' \
	    || { cat $(GRADE_PINS_DIR)/broken.out; echo "FAIL test-grade-pins: $$inputs failed otherwise than expected"; exit 1; }; \
	done
	@echo "PASS test-grade-pins: the check failed on $(GRADE_PINS_BAD) as expected, passed the release case and stopped on three broken inputs"

check-grade-pins: test-grade-pins
	@mkdir -p $(GRADE_PINS_DIR)
	python3 scripts/check_grade_pins.py --cluster-lef $(GRADE_CLUSTER_LEF) $(RELEASE_CLUSTER_LEF) \
	  --top-def $(GRADE_TOP_DEF) $(RELEASE_TOP_DEF) > $(GRADE_PINS_DIR)/report.txt 2>&1 || status=$$?; \
	cat $(GRADE_PINS_DIR)/report.txt; exit $${status:-0}

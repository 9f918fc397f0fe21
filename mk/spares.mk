# spare cells of the final layouts, after the check is seen to fail on its bad case

SPARES_DIR ?= $(BUILD)/spares
FLOW_HOME ?= /opt/orfs/flow
SPARES_KIT_LEFS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef))
SPARES_CLUSTER_LEF ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.lef

SPARES_CLUSTER_MAX_UM ?= 60
SPARES_TOP_MAX_UM ?= 70
SPARES_CLUSTER_MIN ?= clk=18
SPARES_TOP_MIN ?= clk=36 clk_lite=6

# the counts of the spare plan (Design plan, Spare cells)
SPARES_CLUSTER_MIN_CELLS ?= 153
SPARES_TOP_MIN_CELLS ?= 312

SPARES_BAD := tests/cases/spares_bad
SPARES_CASE_ARGS = --lef $(SPARES_KIT_LEFS) $(SPARES_BAD)/block.lef \
  --max-distance 15 --min-flops clk=4 --min-flops clk_lite=2 --min-spares 22

.PHONY: check-spares-cluster check-spares-top check-spares-revb test-spares

# $(1) level, $(2) final folder, $(3) macro LEFs, $(4) limit, $(5) minimum flops, $(6) minimum cells, $(7) report
define check_spares
@mkdir -p $(SPARES_DIR)
python3 scripts/check_spares.py --def $(2)/$(1).def --netlist $(2)/$(1).v --lef $(SPARES_KIT_LEFS) $(3) \
  --max-distance $(4) $(addprefix --min-flops ,$(5)) --min-spares $(6) | tee $(SPARES_DIR)/$(7).rpt
endef

check-spares-cluster: test-spares
	$(call check_spares,kvpu_cluster,$(BUILD)/kvpu_cluster/final,,$(SPARES_CLUSTER_MAX_UM),$(SPARES_CLUSTER_MIN),$(SPARES_CLUSTER_MIN_CELLS),kvpu_cluster)

check-spares-top: test-spares
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top)

check-spares-revb: test-spares
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top_revb/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top_revb)

# The bad case must fail with exactly the expected lines, and the good case
# must pass. Copies of the good case with an unreadable instance, a cell of no
# LEF and a missing netlist must each fail without checking anything.
test-spares:
	@mkdir -p $(SPARES_DIR)
	@if python3 scripts/check_spares.py --def $(SPARES_BAD)/bad.def --netlist $(SPARES_BAD)/bad.v $(SPARES_CASE_ARGS) \
	     > $(SPARES_DIR)/bad.out 2>&1; then \
	  cat $(SPARES_DIR)/bad.out; echo "FAIL test-spares: the bad case passed"; exit 1; fi
	@grep '^FAIL' $(SPARES_DIR)/bad.out > $(SPARES_DIR)/bad.fails || true
	@diff -u $(SPARES_BAD)/expected_failures.txt $(SPARES_DIR)/bad.fails \
	  || { echo "FAIL test-spares: the check failed otherwise than expected"; exit 1; }
	@tail -n 1 $(SPARES_DIR)/bad.out | grep -q '^SPARES FAIL ' \
	  || { tail -n 1 $(SPARES_DIR)/bad.out; echo "FAIL test-spares: no SPARES FAIL verdict"; exit 1; }
	@python3 scripts/check_spares.py --def $(SPARES_BAD)/good.def --netlist $(SPARES_BAD)/good.v $(SPARES_CASE_ARGS) \
	  > $(SPARES_DIR)/good.out 2>&1 \
	  || { cat $(SPARES_DIR)/good.out; echo "FAIL test-spares: the good case failed"; exit 1; }
	@tail -n 1 $(SPARES_DIR)/good.out | grep -q '^SPARES PASS ' \
	  || { tail -n 1 $(SPARES_DIR)/good.out; echo "FAIL test-spares: no SPARES PASS verdict"; exit 1; }
	@sed 's/spare_g0_inv_0 (\.A/spare_g0_inv_0 (A/' $(SPARES_BAD)/good.v > $(SPARES_DIR)/unreadable.v
	@sed 's/^ INVx2_ASAP7_75t_L spare_g0_inv_0/ INVx9_ASAP7_75t_L spare_g0_inv_0/' $(SPARES_BAD)/good.v > $(SPARES_DIR)/unknown_cell.v
	@for netlist in $(SPARES_DIR)/unreadable.v $(SPARES_DIR)/unknown_cell.v $(SPARES_DIR)/no_such_netlist.v; do \
	  if python3 scripts/check_spares.py --def $(SPARES_BAD)/good.def --netlist $$netlist $(SPARES_CASE_ARGS) \
	       > $(SPARES_DIR)/broken.out 2>&1; then \
	    cat $(SPARES_DIR)/broken.out; echo "FAIL test-spares: $$netlist passed"; exit 1; fi; \
	  grep -q '^FAIL spares: could not run: ' $(SPARES_DIR)/broken.out && tail -n 1 $(SPARES_DIR)/broken.out | grep -q '^SPARES FAIL ' \
	    || { cat $(SPARES_DIR)/broken.out; echo "FAIL test-spares: $$netlist failed otherwise than expected"; exit 1; }; \
	done
	@echo "PASS test-spares: the check failed on $(SPARES_BAD)/bad.* as expected, passed the good case and stopped on three broken inputs"

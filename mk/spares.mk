# spare cells of the final layouts, after the check is seen to fail on its bad case

SPARES_DIR ?= $(BUILD)/spares
FLOW_HOME ?= /opt/orfs/flow
SPARES_KIT_LEFS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef))
SPARES_CLUSTER_LEF ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.lef

SPARES_CLUSTER_MAX_UM ?= 60
SPARES_TOP_MAX_UM ?= 70
SPARES_TOP_CLK ?= 36
SPARES_TOP_CLK_LITE ?= 6
SPARES_CLUSTER_MIN ?= clk=18
SPARES_TOP_MIN ?= clk=$(SPARES_TOP_CLK) clk_lite=$(SPARES_TOP_CLK_LITE)

# the counts of the spare plan (Design plan, Spare cells)
SPARES_CLUSTER_MIN_CELLS ?= 153
SPARES_TOP_MIN_CELLS ?= 312

SPARES_BAD := tests/cases/spares_bad
SPARES_CASE_CELLS := 22
SPARES_CASE_CLK := 4
SPARES_CASE_CLK_LITE := 2
SPARES_CASE_ARGS = --lef $(SPARES_KIT_LEFS) $(SPARES_BAD)/block.lef --max-distance 15 \
  --min-flops clk=$(SPARES_CASE_CLK) --min-flops clk_lite=$(SPARES_CASE_CLK_LITE) --min-spares $(SPARES_CASE_CELLS)

.PHONY: check-spares-cluster check-spares-top check-spares-revb test-spares
.PHONY: check-spares-m1 check-spares-m1-revb test-spares-eco

# $(1) level, $(2) final folder, $(3) macro LEFs, $(4) limit, $(5) minimum flops, $(6) minimum cells, $(7) report,
# $(8) list of the spares taken by an ECO
define check_spares
@mkdir -p $(SPARES_DIR)
python3 scripts/check_spares.py --def $(2)/$(1).def --netlist $(2)/$(1).v --lef $(SPARES_KIT_LEFS) $(3) \
  --max-distance $(4) $(addprefix --min-flops ,$(5)) --min-spares $(6) $(if $(8),--taken-from $(8)) \
  | tee $(SPARES_DIR)/$(7).rpt
endef

check-spares-cluster: test-spares
	$(call check_spares,kvpu_cluster,$(BUILD)/kvpu_cluster/final,,$(SPARES_CLUSTER_MAX_UM),$(SPARES_CLUSTER_MIN),$(SPARES_CLUSTER_MIN_CELLS),kvpu_cluster)

check-spares-top: test-spares
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top)

check-spares-revb: test-spares
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top_revb/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top_revb)

# the g1250 grade holds the same plan at both levels
.PHONY: check-spares-cluster-g1250 check-spares-top-g1250
check-spares-cluster-g1250: test-spares
	$(call check_spares,kvpu_cluster_g1250,$(BUILD)/kvpu_cluster_g1250/final,,$(SPARES_CLUSTER_MAX_UM),$(SPARES_CLUSTER_MIN),$(SPARES_CLUSTER_MIN_CELLS),kvpu_cluster_g1250)

check-spares-top-g1250: test-spares
	$(call check_spares,kvpu_top_g1250,$(BUILD)/kvpu_top_g1250/final,$(BUILD)/kvpu_cluster_g1250/final/kvpu_cluster_g1250.lef,$(SPARES_TOP_MAX_UM),$(SPARES_TOP_MIN),$(SPARES_TOP_MIN_CELLS),kvpu_top_g1250)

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

# Spares taken by a metal-only ECO. The list is read from the rewire lists
# of the ECO script on every run, so that no second list is kept by hand.
# Every line inside a rewire list must be one pin move (cell, pin, net), and
# a list that names no cell is refused.
# $(1) ECO script, $(2) list
spares_taken = awk '/^lappend rewire / { if ($$0 !~ /[{]\*[}][{]$$/) { print FILENAME ":" FNR ": rewire list not read" > "/dev/stderr"; bad = 1 } inside = 1; next } \
  inside && /^[}]/ { inside = 0; next } \
  inside && NF && $$1 !~ /^\#/ { if (NF == 3) print $$1; else { print FILENAME ":" FNR ": not a pin move: " $$0 > "/dev/stderr"; bad = 1 } } \
  END { exit bad }' $(1) > $(2).tmp && sort -u $(2).tmp > $(2) && rm -f $(2).tmp && [ -s $(2) ]

# The free minimums are the plan's counts less the spares that the ECO takes,
# counted by the kind in each name.
spares_taken_count = $(shell grep -c -- '$(2)' $(1))
spares_free_cells = $(shell expr $(1) - $(call spares_taken_count,$(2),.))
spares_free_flops = clk=$(shell expr $(1) - $(call spares_taken_count,$(3),_ff_[0-9]*$$)) \
  clk_lite=$(shell expr $(2) - $(call spares_taken_count,$(3),_fflite_[0-9]*$$))

SPARES_M1_ECO := flow/eco/m1.tcl flow/eco/m2.tcl
SPARES_M1_TAKEN := $(SPARES_DIR)/m1_taken.txt
SPARES_M1_MIN_CELLS = $(call spares_free_cells,$(SPARES_TOP_MIN_CELLS),$(SPARES_M1_TAKEN))
SPARES_M1_MIN = $(call spares_free_flops,$(SPARES_TOP_CLK),$(SPARES_TOP_CLK_LITE),$(SPARES_M1_TAKEN))

$(SPARES_M1_TAKEN): $(SPARES_M1_ECO)
	@mkdir -p $(dir $@)
	@$(call spares_taken,$^,$@) || { rm -f $@; echo "FAIL spares: no taken spares read from $^"; exit 1; }

check-spares-m1: test-spares test-spares-eco $(SPARES_M1_TAKEN)
	@echo "check-spares-m1: $$(wc -l < $(SPARES_M1_TAKEN)) spares taken by $(SPARES_M1_ECO); free at least $(SPARES_M1_MIN_CELLS) cells, $(SPARES_M1_MIN)"
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top_m1/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_M1_MIN),$(SPARES_M1_MIN_CELLS),kvpu_top_m1,$(SPARES_M1_TAKEN))

check-spares-m1-revb: test-spares test-spares-eco $(SPARES_M1_TAKEN)
	@echo "check-spares-m1-revb: $$(wc -l < $(SPARES_M1_TAKEN)) spares taken by $(SPARES_M1_ECO); free at least $(SPARES_M1_MIN_CELLS) cells, $(SPARES_M1_MIN)"
	$(call check_spares,kvpu_top,$(BUILD)/kvpu_top_revb_m1/final,$(SPARES_CLUSTER_LEF),$(SPARES_TOP_MAX_UM),$(SPARES_M1_MIN),$(SPARES_M1_MIN_CELLS),kvpu_top_revb_m1,$(SPARES_M1_TAKEN))

SPARES_ECO_BAD := tests/cases/spares_eco_bad
SPARES_ECO_GOOD_TAKEN := $(SPARES_DIR)/eco_good_taken.txt
SPARES_ECO_BAD_TAKEN := $(SPARES_DIR)/eco_bad_taken.txt
SPARES_ECO_ARGS = --def $(SPARES_BAD)/good.def --lef $(SPARES_KIT_LEFS) $(SPARES_BAD)/block.lef --max-distance 15 \
  $(addprefix --min-flops ,$(call spares_free_flops,$(SPARES_CASE_CLK),$(SPARES_CASE_CLK_LITE),$(SPARES_ECO_GOOD_TAKEN))) \
  --min-spares $(call spares_free_cells,$(SPARES_CASE_CELLS),$(SPARES_ECO_GOOD_TAKEN))

$(SPARES_DIR)/eco_%_taken.txt: $(SPARES_ECO_BAD)/%_eco.tcl
	@mkdir -p $(dir $@)
	@$(call spares_taken,$<,$@) || { rm -f $@; echo "FAIL spares: no taken spares read from $<"; exit 1; }

# Both ECO cases are judged with the good case's free minimums. The bad case
# must fail with exactly the expected lines, and the good case must pass with
# the expected counts and spread, which only the free spares give. A rewire
# list with a short line, a missing list and a list line of two names must
# each be refused.
test-spares-eco: $(SPARES_ECO_GOOD_TAKEN) $(SPARES_ECO_BAD_TAKEN)
	@if { $(call spares_taken,$(SPARES_ECO_BAD)/broken_eco.tcl,$(SPARES_DIR)/eco_broken_taken.txt); } \
	     2> $(SPARES_DIR)/eco_broken.err; then \
	  echo "FAIL test-spares-eco: $(SPARES_ECO_BAD)/broken_eco.tcl was read"; exit 1; fi
	@grep -q ': not a pin move: ' $(SPARES_DIR)/eco_broken.err \
	  || { cat $(SPARES_DIR)/eco_broken.err; echo "FAIL test-spares-eco: broken_eco.tcl refused otherwise than expected"; exit 1; }
	@if python3 scripts/check_spares.py --netlist $(SPARES_ECO_BAD)/bad.v --taken-from $(SPARES_ECO_BAD_TAKEN) $(SPARES_ECO_ARGS) \
	     > $(SPARES_DIR)/eco_bad.out 2>&1; then \
	  cat $(SPARES_DIR)/eco_bad.out; echo "FAIL test-spares-eco: the bad case passed"; exit 1; fi
	@grep '^FAIL' $(SPARES_DIR)/eco_bad.out > $(SPARES_DIR)/eco_bad.fails || true
	@diff -u $(SPARES_ECO_BAD)/expected_failures.txt $(SPARES_DIR)/eco_bad.fails \
	  || { echo "FAIL test-spares-eco: the check failed otherwise than expected"; exit 1; }
	@tail -n 1 $(SPARES_DIR)/eco_bad.out | grep -q '^SPARES FAIL ' \
	  || { tail -n 1 $(SPARES_DIR)/eco_bad.out; echo "FAIL test-spares-eco: no SPARES FAIL verdict"; exit 1; }
	@python3 scripts/check_spares.py --netlist $(SPARES_ECO_BAD)/good.v --taken-from $(SPARES_ECO_GOOD_TAKEN) $(SPARES_ECO_ARGS) \
	  > $(SPARES_DIR)/eco_good.out 2>&1 \
	  || { cat $(SPARES_DIR)/eco_good.out; echo "FAIL test-spares-eco: the good case failed"; exit 1; }
	@tail -n 3 $(SPARES_DIR)/eco_good.out | diff -u $(SPARES_ECO_BAD)/expected_good.txt - \
	  || { echo "FAIL test-spares-eco: the good case passed otherwise than expected"; exit 1; }
	@sed '1s/$$/ spare_g0_inv_0/' $(SPARES_ECO_GOOD_TAKEN) > $(SPARES_DIR)/eco_two_names.txt
	@for list in $(SPARES_DIR)/eco_no_such_list.txt $(SPARES_DIR)/eco_two_names.txt; do \
	  if python3 scripts/check_spares.py --netlist $(SPARES_ECO_BAD)/good.v --taken-from $$list $(SPARES_ECO_ARGS) \
	       > $(SPARES_DIR)/eco_broken.out 2>&1; then \
	    cat $(SPARES_DIR)/eco_broken.out; echo "FAIL test-spares-eco: $$list passed"; exit 1; fi; \
	  grep -q '^FAIL spares: could not run: ' $(SPARES_DIR)/eco_broken.out && tail -n 1 $(SPARES_DIR)/eco_broken.out | grep -q '^SPARES FAIL ' \
	    || { cat $(SPARES_DIR)/eco_broken.out; echo "FAIL test-spares-eco: $$list failed otherwise than expected"; exit 1; }; \
	done
	@echo "PASS test-spares-eco: the check failed on $(SPARES_ECO_BAD)/bad.v as expected, passed the good case and refused three broken lists"

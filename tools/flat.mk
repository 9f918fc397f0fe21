# flat timing of the top with the routed clusters, in the router's timer: one
# session for each corner and mode, each level's netlist with its SPEF; a %
# in a SPEF's path stands for the corner's tag (the sign-off command names
# its SPEF files SS and FF)

FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(BUILD)/kvpu_top/final/kvpu_top.v
FLAT_TOP_SPEF ?= $(BUILD)/kvpu_top/final/kvpu_top.spef
FLAT_BLOCK_NETLIST ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster.v
FLAT_BLOCK_SPEF ?= $(BUILD)/kvpu_cluster/final/kvpu_cluster_%.spef
FLAT_BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_SPEF_TAG_slow ?= slow
FLAT_SPEF_TAG_typical ?= typical
FLAT_SPEF_TAG_fast ?= fast
FLAT_SDC_func ?= $(KVPU_ROOT)/constraints/kvpu_top_func.sdc
FLAT_SDC_shift ?= $(KVPU_ROOT)/constraints/kvpu_top_shift.sdc
FLAT_LIMITS_func = clk_register 650 clk_lite_register 450 block_register 380
FLAT_LIMITS_shift =
FLAT_RESETS_func = rst_n rst_lite_n
FLAT_RESETS_shift =
FLAT_RUN = $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/scripts/flat_timing.tcl
flat_libs = $$($(kvpu_cluster_ORFS_FINAL) print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //') $(FLAT_BANK_LIB)

.PHONY: flat-timing test-flat-timing
flat-timing: test-flat-timing
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow typical fast; do \
	  libs="$(call flat_libs,SLOW)"; tag=$(FLAT_SPEF_TAG_slow); \
	  if [ $$corner = typical ]; then libs="$(call flat_libs,TYPICAL)"; tag=$(FLAT_SPEF_TAG_typical); fi; \
	  if [ $$corner = fast ]; then libs="$(call flat_libs,FAST)"; tag=$(FLAT_SPEF_TAG_fast); fi; \
	  for mode in func shift; do \
	    limits="$(FLAT_LIMITS_func)"; sdc=$(FLAT_SDC_func); resets="$(FLAT_RESETS_func)"; \
	    if [ $$mode = shift ]; then limits="$(FLAT_LIMITS_shift)"; sdc=$(FLAT_SDC_shift); resets="$(FLAT_RESETS_shift)"; fi; \
	    FLAT_LIBS="$$libs" FLAT_TOP=kvpu_top FLAT_BLOCK=kvpu_cluster FLAT_BLOCK_CLOCK_PIN=clk \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$$tag,$(FLAT_TOP_SPEF)) \
	    FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(subst %,$$tag,$(FLAT_BLOCK_SPEF)) \
	    FLAT_SDC=$$sdc FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	    FLAT_INSERTION_LIMITS="$$limits" FLAT_RESET_PORTS="$$resets" FLAT_REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	      $(FLAT_RUN) > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 || status=1; \
	    if [ -f $(FLAT_DIR)/$${corner}_$$mode.rpt ]; then cat $(FLAT_DIR)/$${corner}_$$mode.rpt; \
	    else echo "flat timing: $$corner $$mode wrote no report (see $(FLAT_DIR)/$${corner}_$$mode.log)"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# the script must fail on two copies of a block that miss their clock
FLAT_BAD = $(KVPU_ROOT)/tests/cases/flat_timing_bad
test-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@if FLAT_LIBS="$(call flat_libs,SLOW)" FLAT_TOP=pair FLAT_BLOCK=leaf FLAT_BLOCK_CLOCK_PIN=clk \
	    FLAT_TOP_NETLIST=$(FLAT_BAD)/top.v FLAT_TOP_SPEF=$(FLAT_BAD)/top.spef \
	    FLAT_BLOCK_NETLIST=$(FLAT_BAD)/block.v FLAT_BLOCK_SPEF=$(FLAT_BAD)/block.spef \
	    FLAT_SDC=$(FLAT_BAD)/pair.sdc FLAT_CORNER=slow FLAT_MODE=bad \
	    FLAT_INSERTION_LIMITS="clk_register 650 block_register 380" FLAT_RESET_PORTS= FLAT_REPORT=$(FLAT_DIR)/bad.rpt \
	      $(FLAT_RUN) > $(FLAT_DIR)/bad.log 2>&1; then \
	  cat $(FLAT_DIR)/bad.rpt; echo "flat timing passed a design that misses its clock"; exit 1; \
	fi
	@cat $(FLAT_DIR)/bad.rpt
	@grep -q '^block_copies 2$$' $(FLAT_DIR)/bad.rpt && grep -q '^FAIL setup_wns_ps' $(FLAT_DIR)/bad.rpt \
	  && grep -q '^FLAT TIMING FAIL$$' $(FLAT_DIR)/bad.rpt \
	  || { echo "flat timing failed otherwise than expected (see $(FLAT_DIR)/bad.log)"; exit 1; }
	@echo "flat timing failed as expected"

# the reset ports' maximum-delay paths at the slow corner in func mode, with
# the same netlists, parasitics and libraries as flat-timing
RESET_DIR ?= $(BUILD)/reset-paths
.PHONY: reset-paths
reset-paths:
	@mkdir -p $(RESET_DIR)
	@FLAT_LIBS="$(call flat_libs,SLOW)" FLAT_TOP=kvpu_top FLAT_BLOCK=kvpu_cluster \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(FLAT_SPEF_TAG_slow),$(FLAT_TOP_SPEF)) \
	  FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(subst %,$(FLAT_SPEF_TAG_slow),$(FLAT_BLOCK_SPEF)) \
	  FLAT_SDC=$(FLAT_SDC_func) FLAT_CORNER=slow RESET_REPORT=$(RESET_DIR)/slow_func.rpt \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(KVPU_ROOT)/scripts/reset_paths.tcl \
	  > $(RESET_DIR)/slow_func.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/slow_func.log; echo "reset paths: the session failed (see $(RESET_DIR)/slow_func.log)"; exit 1; }
	@cat $(RESET_DIR)/slow_func.rpt

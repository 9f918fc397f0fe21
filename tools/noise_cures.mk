# laypnr's noise cures at the top: global route again from the top's own
# tree with the cures off, in a folder of its own, and the comparison of the
# two runs. laypnr prints its coupling estimate only with the cures on, so
# the flow's run tells what is at risk and the comparison run what the cures
# cost.

CURES_OFF_HOOK = $(KVPU_ROOT)/tools/hooks/cures_off.tcl

# the release top's comparison run; TOP_NOCURES_SOURCE may name the results
# folder of a top built in another build folder, which is then only read
TOP_NOCURES_SOURCE ?= $(kvpu_top_RESULTS)
TOP_NOCURES_WORK = $(KVPU_ROOT)/build/kvpu_top_nocures
TOP_NOCURES_RESULTS = $(TOP_NOCURES_WORK)/results/asap7/kvpu_top/base
TOP_NOCURES_INPUT = $(if $(filter $(kvpu_top_RESULTS),$(TOP_NOCURES_SOURCE)),$(kvpu_top_STAMPS)/groute.done,$(TOP_NOCURES_SOURCE)/4_cts.odb)

$(TOP_NOCURES_WORK)/stamps/groute.done: $(TOP_NOCURES_INPUT) $(CURES_OFF_HOOK)
	rm -rf $(TOP_NOCURES_WORK)
	mkdir -p $(TOP_NOCURES_RESULTS) $(@D)
	cp $(TOP_NOCURES_SOURCE)/4_cts.odb $(TOP_NOCURES_SOURCE)/4_cts.sdc $(TOP_NOCURES_SOURCE)/1_synth.sdc \
	  $(TOP_NOCURES_RESULTS)/
	$(subst WORK_HOME=$(kvpu_top_WORK),WORK_HOME=$(TOP_NOCURES_WORK),$(kvpu_top_ORFS_ROUTE)) \
	  PRE_GLOBAL_ROUTE_TCL=$(CURES_OFF_HOOK) do-5_1_grt
	LAYOUT_DB=$(TOP_NOCURES_RESULTS)/5_1_grt.odb LAYOUT_DEF=$(TOP_NOCURES_RESULTS)/5_1_grt.def $(kvpu_top_WRITE_DEF)
	touch $@

.PHONY: groute-top-nocures
groute-top-nocures: $(TOP_NOCURES_WORK)/stamps/groute.done

# The comparison of a top's two runs. LEVEL_RESULTS is the flow's results
# folder (cures on) and NOCURES_RESULTS that of the comparison run; each
# run's log and reports lie beside its results, as the stock flow writes
# them. The level's settings give the libraries and LEFs, and a grade
# level's power sessions read the constraints at the grade's period.
NOISE_CURES_DIR ?= $(BUILD)/noise_cures
CURES_LEVEL ?= $(notdir $(patsubst %/base,%,$(LEVEL_RESULTS)))
CURES_GRADE ?= $(if $(filter $(CURES_LEVEL),$(GRADE_LEVELS)),$(GRADE))
CURES_FUNC_SDC ?= $(KVPU_ROOT)/constraints/kvpu_top_func.sdc
CURES_FIGURES = $(KVPU_ROOT)/tools/noise_cures_figures.awk
CURES_POWER = $(KVPU_ROOT)/flow/kvpu_top/cures/power.tcl
cures_print = $$($($(CURES_LEVEL)_ORFS_ROUTE) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')

.PHONY: noise-cures-report noise-cures-report-top
noise-cures-report: test-noise-cures
	@$(if $(and $(LEVEL_RESULTS),$(NOCURES_RESULTS),$($(CURES_LEVEL)_ORFS_ROUTE)),true, \
	  $(error noise-cures-report needs LEVEL_RESULTS and NOCURES_RESULTS, the results folders of a top level's runs))
	mkdir -p $(NOISE_CURES_DIR)
	for run in on:$(LEVEL_RESULTS) off:$(NOCURES_RESULTS); do \
	  label=$${run%%:*}; results=$${run#*:}; \
	  log=$${results/\/results\///logs/}/5_1_grt.log; \
	  clock=$${results/\/results\///reports/}/5_grt_clock.rpt; \
	  for file in $$results/5_1_grt.def $$results/5_1_grt.odb $$log $$clock; do \
	    test -f $$file || { echo "the cures-$$label run has no $$file"; exit 1; }; \
	  done; \
	  awk -f $(CURES_FIGURES) $$log > $(NOISE_CURES_DIR)/$$label.figures; \
	  grep -E '^(core_cells|setup_wns_slow_ps|setup_tns_slow_ps|hold_wns_fast_ps|hold_tns_fast_ps) ' $$clock \
	    >> $(NOISE_CURES_DIR)/$$label.figures; \
	  $(if $(CURES_GRADE),KVPU_GRADE=$(CURES_GRADE)) \
	  POWER_LIBS="$(call cures_print,TC_NLDM_LIB_FILES BANK_LIB CLUSTER_TYPICAL_LIB)" \
	  POWER_SDC=$(CURES_FUNC_SDC) POWER_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  POWER_REPORT=$(NOISE_CURES_DIR)/$$label.power.json LAYOUT_DB=$$results/5_1_grt.odb \
	    $(PNR_EXE) -exit -no_init -threads $(PNR_CORES) $(CURES_POWER) > $(NOISE_CURES_DIR)/$$label.power.log 2>&1 \
	    || { tail $(NOISE_CURES_DIR)/$$label.power.log; exit 1; }; \
	  grep '^clk_period_ps ' $(NOISE_CURES_DIR)/$$label.power.log >> $(NOISE_CURES_DIR)/$$label.figures; \
	done
	$(FLOW_PYTHON) $(KVPU_ROOT)/scripts/noise_cures.py --before $(LEVEL_RESULTS)/4_cts.def \
	  --on $(LEVEL_RESULTS)/5_1_grt.def --off $(NOCURES_RESULTS)/5_1_grt.def \
	  $$(for lef in $(call cures_print,TECH_LEF SC_LEF ADDITIONAL_LEFS); do echo --lef $$lef; done) \
	  --figures-on $(NOISE_CURES_DIR)/on.figures --figures-off $(NOISE_CURES_DIR)/off.figures \
	  --power-on $(NOISE_CURES_DIR)/on.power.json --power-off $(NOISE_CURES_DIR)/off.power.json \
	  --nets $(NOISE_CURES_DIR)/nets.tsv > $(NOISE_CURES_DIR)/report.txt.new \
	  || { cat $(NOISE_CURES_DIR)/report.txt.new; rm $(NOISE_CURES_DIR)/report.txt.new; exit 1; }
	mv $(NOISE_CURES_DIR)/report.txt.new $(NOISE_CURES_DIR)/report.txt
	cat $(NOISE_CURES_DIR)/report.txt

# the release top against its comparison run
noise-cures-report-top: $(TOP_NOCURES_WORK)/stamps/groute.done
	$(MAKE) --no-print-directory noise-cures-report LEVEL_RESULTS=$(TOP_NOCURES_SOURCE) NOCURES_RESULTS=$(TOP_NOCURES_RESULTS)

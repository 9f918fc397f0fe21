# hand-off views of the cluster and of each top revision, and of both levels
# and revision B of the speed grade, from the final views and databases of
# the levels, which must be built first

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT = $(HANDOFF_WORK)/kit.sh
HANDOFF_TIMER ?= openroad
HANDOFF_REVISIONS ?= a b a_m1 b_m1 g1250 b_g1250
HANDOFF_MODES = func shift

# cluster
HANDOFF_CLUSTER = $(HANDOFF_DIR)/kvpu_cluster
HANDOFF_CLUSTER_FINAL ?= $(BUILD)/kvpu_cluster/final
HANDOFF_CLUSTER_DB ?= $(BUILD)/kvpu_cluster/results/asap7/kvpu_cluster/base/6_final.odb
HANDOFF_CLUSTER_SDC_func ?= constraints/kvpu_cluster_func.sdc
HANDOFF_CLUSTER_SDC_shift ?= constraints/kvpu_cluster_shift.sdc
HANDOFF_CLUSTER_MACRO_LEFS = $(HANDOFF_PLATFORM)/lef/fakeram7_256x32.lef
HANDOFF_CLUSTER_MACRO_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_256x32.lib

# the speed grade's cluster, whose block is still kvpu_cluster
HANDOFF_GRADE_CLUSTER = $(HANDOFF_DIR)/kvpu_cluster_g1250
HANDOFF_GRADE_CLUSTER_FINAL ?= $(BUILD)/kvpu_cluster_g1250/final
HANDOFF_GRADE_CLUSTER_DB ?= $(BUILD)/kvpu_cluster_g1250/results/asap7/kvpu_cluster_g1250/base/6_final.odb

# top revisions
# The view SDC is the one that the layout was built with. It shapes only the
# Liberty models, and the hand-off SDC are those of sign-off.
HANDOFF_TOP_WORK_a ?= $(BUILD)/kvpu_top
HANDOFF_TOP_WORK_b ?= $(BUILD)/kvpu_top_revb
HANDOFF_TOP_SDC_func_a ?= constraints/kvpu_top_func.sdc
HANDOFF_TOP_SDC_shift_a ?= constraints/kvpu_top_shift.sdc
HANDOFF_TOP_SDC_func_b ?= constraints/kvpu_top_revb_func.sdc
HANDOFF_TOP_SDC_shift_b ?= constraints/kvpu_top_shift.sdc
HANDOFF_TOP_VIEW_SDC_a ?= constraints/kvpu_top_flow.sdc
HANDOFF_TOP_VIEW_SDC_b ?= constraints/kvpu_top_flow.sdc
HANDOFF_TOP_TITLE_a = kvpu_top revision A
HANDOFF_TOP_TITLE_b = kvpu_top revision B

# the metal-only ECO of each revision (ERROR bit 5)
HANDOFF_TOP_WORK_a_m1 ?= $(BUILD)/kvpu_top_m1
HANDOFF_TOP_WORK_b_m1 ?= $(BUILD)/kvpu_top_revb_m1
HANDOFF_TOP_SDC_func_a_m1 ?= $(HANDOFF_TOP_SDC_func_a)
HANDOFF_TOP_SDC_shift_a_m1 ?= $(HANDOFF_TOP_SDC_shift_a)
HANDOFF_TOP_SDC_func_b_m1 ?= $(HANDOFF_TOP_SDC_func_b)
HANDOFF_TOP_SDC_shift_b_m1 ?= $(HANDOFF_TOP_SDC_shift_b)
HANDOFF_TOP_VIEW_SDC_a_m1 ?= $(HANDOFF_TOP_VIEW_SDC_a)
HANDOFF_TOP_VIEW_SDC_b_m1 ?= $(HANDOFF_TOP_VIEW_SDC_b)
HANDOFF_TOP_TITLE_a_m1 = kvpu_top revision A with the metal-only ECO m1
HANDOFF_TOP_TITLE_b_m1 = kvpu_top revision B with the metal-only ECO m1

# the speed grade in revision A's site, with the grade's clusters
HANDOFF_TOP_WORK_g1250 ?= $(BUILD)/kvpu_top_g1250
HANDOFF_TOP_STEM_g1250 = kvpu_top_g1250
HANDOFF_TOP_CLUSTER_g1250 = $(HANDOFF_GRADE_CLUSTER)
HANDOFF_TOP_GRADE_g1250 = g1250
HANDOFF_TOP_SDC_func_g1250 ?= $(HANDOFF_TOP_SDC_func_a)
HANDOFF_TOP_SDC_shift_g1250 ?= $(HANDOFF_TOP_SDC_shift_a)
HANDOFF_TOP_VIEW_SDC_g1250 ?= $(HANDOFF_TOP_VIEW_SDC_a)
HANDOFF_TOP_TITLE_g1250 = kvpu_top speed grade g1250

# revision B of the speed grade, the ECO on the grade's revision A
HANDOFF_TOP_WORK_b_g1250 ?= $(BUILD)/kvpu_top_revb_g1250
HANDOFF_TOP_STEM_b_g1250 = kvpu_top_g1250
HANDOFF_TOP_CLUSTER_b_g1250 = $(HANDOFF_GRADE_CLUSTER)
HANDOFF_TOP_GRADE_b_g1250 = g1250
HANDOFF_TOP_SDC_func_b_g1250 ?= $(HANDOFF_TOP_SDC_func_b)
HANDOFF_TOP_SDC_shift_b_g1250 ?= $(HANDOFF_TOP_SDC_shift_b)
HANDOFF_TOP_VIEW_SDC_b_g1250 ?= $(HANDOFF_TOP_VIEW_SDC_g1250)
HANDOFF_TOP_TITLE_b_g1250 = kvpu_top revision B speed grade g1250

# the views of the cluster that revision $(1) instantiates
handoff_top_macro_lefs = $(HANDOFF_PLATFORM)/lef/fakeram_256x128.lef $(HANDOFF_TOP_CLUSTER_$(1))/kvpu_cluster.lef
handoff_top_macro_libs = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_TOP_CLUSTER_$(1))/kvpu_cluster_$(2).lib

.PHONY: handoff check-handoff-sdc test-check-handoff-sdc test-handoff-write-sdc
handoff_verdicts = for check in $(HANDOFF_CHECKS); do \
  echo "$$(basename $$(dirname $$check))/$$(basename $$check .check).sdc: $$(tail -n 1 $$check)"; done

# the kit's standard-cell views for each corner, as the cluster's flow names them
handoff_print = $(shell $(HANDOFF_FLOW_PRINT) $(addprefix print-,$(1)) | sed 's/^[A-Z_]*: //')

$(HANDOFF_KIT): flow/kvpu_cluster/config.mk
	@mkdir -p $(@D)
	{ echo 'KIT_LEFS="$(strip $(call handoff_print,TECH_LEF SC_LEF) \
	    $(filter-out $(HANDOFF_CLUSTER_MACRO_LEFS),$(call handoff_print,ADDITIONAL_LEFS)))"'; \
	  echo 'KIT_LIBS_slow="$(strip $(call handoff_print,WC_NLDM_LIB_FILES))"'; \
	  echo 'KIT_LIBS_typical="$(strip $(call handoff_print,TC_NLDM_LIB_FILES))"'; \
	  echo 'KIT_LIBS_fast="$(strip $(call handoff_print,BC_NLDM_LIB_FILES))"'; } > $@.new
	. $@.new && for file in $$KIT_LEFS $$KIT_LIBS_slow $$KIT_LIBS_typical $$KIT_LIBS_fast; do \
	  [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done \
	  && [ -n "$$KIT_LEFS" ] && [ -n "$$KIT_LIBS_slow" ] && [ -n "$$KIT_LIBS_typical" ] && [ -n "$$KIT_LIBS_fast" ]
	mv $@.new $@

# The release's constraints are read with KVPU_GRADE unset, so that a grade
# exported in the shell cannot change their clk period.
handoff_grade = env $(if $(strip $(1)),KVPU_GRADE=$(strip $(1)),-u KVPU_GRADE)

# constraints resolved on the routed layout at the slow corner: the port
# delays count from the register clock pin nearest the tree's mean arrival
# $(1) written SDC, $(2) project SDC, $(3) database, $(4) parasitics, $(5) macro Liberty,
# $(6) speed grade, empty for the release
define handoff_resolve_sdc
$(1): $(2) $(3) $(4) $(5) $$(HANDOFF_KIT) flow/handoff/write_sdc.tcl flow/handoff/queries.tcl
	@mkdir -p $$(@D)
	. $$(HANDOFF_KIT) && $(call handoff_grade,$(6)) HANDOFF_LIBS="$$$$KIT_LIBS_slow $(5)" LAYOUT_DB=$(strip $(3)) \
	  HANDOFF_SPEF=$(strip $(4)) HANDOFF_SDC=$(strip $(2)) HANDOFF_SDC_OUT=$$@.new \
	  $$(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	mv $$@.new $$@
endef

# each exception keeps its reason from the project SDC
# $(1) hand-off SDC, $(2) written SDC, $(3) project SDC, $(4) level, $(5) mode
HANDOFF_NOTE_shift = test_mode is 1 in this mode and is left free, because held at 1 it stops the rising edge \
  at every ICGx2 clock gate in an OpenSTA-based timer

define handoff_sdc
$(1): $(2) scripts/sdc_reasons.py scripts/sdc_text.py
	python3 scripts/sdc_reasons.py --project $(3) --written $(2) --out $$@ \
	  --note "$(strip $(4)), $(strip $(5)) mode: $(strip $(3)) resolved on the routed layout at the slow corner, with" \
	  --note "port delays from the register clock pin nearest the tree's mean arrival (-reference_pin)" \
	  $(if $(HANDOFF_NOTE_$(strip $(5))),--note "$(strip $(HANDOFF_NOTE_$(strip $(5))))")
endef

# the SDC read alone in a fresh timer session on the hand-off netlist
# $(1) report, $(2) hand-off SDC, $(3) netlist, $(4) design, $(5) macro LEF, $(6) macro Liberty
define handoff_check_sdc
$(1): $(2) $(3) $(5) $(6) $$(HANDOFF_KIT) scripts/check_handoff_sdc.py scripts/check_handoff_sdc.tcl \
    scripts/sdc_text.py flow/handoff/queries.tcl
	@mkdir -p $$(@D)
	. $$(HANDOFF_KIT) && python3 scripts/check_handoff_sdc.py --sdc $(2) --netlist $(3) --top $(4) \
	  --lef $$$$KIT_LEFS $(5) --lib $$$$KIT_LIBS_slow $(6) --timer $$(HANDOFF_TIMER) --log $$@.log \
	  > $$@.new || { cat $$@.new; echo "$(strip $(2)) does not stand alone (see $$@.log)"; exit 1; }
	mv $$@.new $$@
endef

# cluster in hand-off folder $(1): the views of its own hand-off from final
# folder $(2), whose files are named $(3), and its SDC resolved on database
# $(4) at speed grade $(5); $(6) names the level in the SDC notes
define handoff_cluster
HANDOFF_FILES_$(1) = $$(addprefix $$(HANDOFF_DIR)/$(1)/kvpu_cluster,.gds .lef .v \
  _slow.lib _typical.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_CHECKS += $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_WORK)/$(1)/kvpu_cluster_$$(mode).check)

$$(HANDOFF_DIR)/$(1)/kvpu_cluster%: $(2)/$(3)%
	@mkdir -p $$(@D)
	cp $$< $$@

$$(foreach mode,$$(HANDOFF_MODES),\
  $$(eval $$(call handoff_resolve_sdc,$$(HANDOFF_WORK)/$(1)/kvpu_cluster_$$(mode).written.sdc,\
    $$(HANDOFF_CLUSTER_SDC_$$(mode)),$(4),$(2)/$(3)_slow.spef,$$(HANDOFF_CLUSTER_MACRO_LIBS),$(5)))\
  $$(eval $$(call handoff_sdc,$$(HANDOFF_DIR)/$(1)/kvpu_cluster_$$(mode).sdc,\
    $$(HANDOFF_WORK)/$(1)/kvpu_cluster_$$(mode).written.sdc,$$(HANDOFF_CLUSTER_SDC_$$(mode)),$(6),$$(mode)))\
  $$(eval $$(call handoff_check_sdc,$$(HANDOFF_WORK)/$(1)/kvpu_cluster_$$(mode).check,\
    $$(HANDOFF_DIR)/$(1)/kvpu_cluster_$$(mode).sdc,$$(HANDOFF_DIR)/$(1)/kvpu_cluster.v,kvpu_cluster,\
    $$(HANDOFF_CLUSTER_MACRO_LEFS),$$(HANDOFF_CLUSTER_MACRO_LIBS))))

$$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $$(HANDOFF_FILES_$(1)) \
    $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_WORK)/$(1)/kvpu_cluster_$$(mode).check)
	cd $$(@D) && sha256sum $$(notdir $$(HANDOFF_FILES_$(1))) > $$(@F).new && mv $$(@F).new $$(@F)
endef

$(eval $(call handoff_cluster,kvpu_cluster,$(HANDOFF_CLUSTER_FINAL),kvpu_cluster,$(HANDOFF_CLUSTER_DB),,kvpu_cluster))
$(eval $(call handoff_cluster,kvpu_cluster_g1250,$(HANDOFF_GRADE_CLUSTER_FINAL),kvpu_cluster_g1250,\
  $(HANDOFF_GRADE_CLUSTER_DB),g1250,kvpu_cluster speed grade g1250))

# top revision $(1): GDS and netlist of its final views; abstract, Liberty at
# each corner (a session each, so that a view gets its corner's delays
# alone) and parasitics from its database; SDC for each mode
define handoff_top
HANDOFF_TOP_$(1) = $$(HANDOFF_DIR)/kvpu_top_$(1)
HANDOFF_TOP_STEM_$(1) ?= kvpu_top
HANDOFF_TOP_CLUSTER_$(1) ?= $$(HANDOFF_CLUSTER)
HANDOFF_TOP_FINAL_$(1) = $$(HANDOFF_TOP_WORK_$(1))/final
HANDOFF_TOP_DB_$(1) = $$(HANDOFF_TOP_WORK_$(1))/results/asap7/$$(HANDOFF_TOP_STEM_$(1))/base/6_final.odb
HANDOFF_TOP_FILES_$(1) = $$(addprefix $$(HANDOFF_DIR)/kvpu_top_$(1)/kvpu_top,.gds .lef .v \
  _slow.lib _typical.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_CHECKS += $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_$$(mode).check)

$$(HANDOFF_TOP_$(1))/kvpu_top.gds $$(HANDOFF_TOP_$(1))/kvpu_top.v: \
    $$(HANDOFF_TOP_$(1))/kvpu_top%: $$(HANDOFF_TOP_FINAL_$(1))/$$(HANDOFF_TOP_STEM_$(1))%
	@mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_TOP_$(1))/kvpu_top.lef: $$(HANDOFF_TOP_DB_$(1)) flow/scripts/write_abstract.tcl
	@mkdir -p $$(@D) $$(HANDOFF_WORK)/kvpu_top_$(1)
	LAYOUT_DB=$$< LAYOUT_LEF=$$@.new $$(HANDOFF_SESSION) flow/scripts/write_abstract.tcl \
	  > $$(HANDOFF_WORK)/kvpu_top_$(1)/abstract.log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_WORK)/kvpu_top_$(1)/abstract.log; exit 1; }
	mv $$@.new $$@

$$(eval $$(call handoff_resolve_sdc,$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_view.written.sdc,\
  $$(HANDOFF_TOP_VIEW_SDC_$(1)),$$(HANDOFF_TOP_DB_$(1)),$$(HANDOFF_TOP_FINAL_$(1))/$$(HANDOFF_TOP_STEM_$(1)).spef,\
  $$(call handoff_top_macro_libs,$(1),slow),$$(HANDOFF_TOP_GRADE_$(1))))

# set_driving_cell is left out of the views' SDC, because it would count into every arc
$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_view.sdc: $$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_view.written.sdc
	grep -v '^set_driving_cell' $$< > $$@

$$(foreach corner,slow typical fast,$$(eval $$(call handoff_top_view,$(1),$$(corner))))

$$(foreach mode,$$(HANDOFF_MODES),\
  $$(eval $$(call handoff_resolve_sdc,$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_$$(mode).written.sdc,\
    $$(HANDOFF_TOP_SDC_$$(mode)_$(1)),$$(HANDOFF_TOP_DB_$(1)),$$(HANDOFF_TOP_FINAL_$(1))/$$(HANDOFF_TOP_STEM_$(1)).spef,\
    $$(call handoff_top_macro_libs,$(1),slow),$$(HANDOFF_TOP_GRADE_$(1))))\
  $$(eval $$(call handoff_sdc,$$(HANDOFF_TOP_$(1))/kvpu_top_$$(mode).sdc,\
    $$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_$$(mode).written.sdc,$$(HANDOFF_TOP_SDC_$$(mode)_$(1)),\
    $$(HANDOFF_TOP_TITLE_$(1)),$$(mode)))\
  $$(eval $$(call handoff_check_sdc,$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_$$(mode).check,\
    $$(HANDOFF_TOP_$(1))/kvpu_top_$$(mode).sdc,$$(HANDOFF_TOP_$(1))/kvpu_top.v,kvpu_top,\
    $$(call handoff_top_macro_lefs,$(1)),$$(call handoff_top_macro_libs,$(1),slow))))

$$(HANDOFF_TOP_$(1))/MANIFEST.txt: $$(HANDOFF_TOP_FILES_$(1)) \
    $$(foreach mode,$$(HANDOFF_MODES),$$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_$$(mode).check)
	cd $$(@D) && sha256sum $$(notdir $$(HANDOFF_TOP_FILES_$(1))) > $$(@F).new && mv $$(@F).new $$(@F)
endef

# Liberty and parasitics of top revision $(1) at corner $(2); the typical
# parasitics are not handed off
define handoff_top_view
HANDOFF_SPEF_DIR_$(1)_$(2) = $$(if $$(filter typical,$(2)),$$(HANDOFF_WORK)/kvpu_top_$(1),$$(HANDOFF_TOP_$(1)))
HANDOFF_SPEF_$(1)_$(2) = $$(HANDOFF_SPEF_DIR_$(1)_$(2))/kvpu_top_$(2).spef

$$(HANDOFF_TOP_$(1))/kvpu_top_$(2).lib $$(HANDOFF_SPEF_$(1)_$(2)) &: \
    $$(HANDOFF_WORK)/kvpu_top_$(1)/kvpu_top_view.sdc $$(HANDOFF_TOP_DB_$(1)) $$(call handoff_top_macro_libs,$(1),$(2)) \
    $$(HANDOFF_KIT) flow/scripts/write_routed_view.tcl
	@mkdir -p $$(HANDOFF_TOP_$(1))
	. $$(HANDOFF_KIT) && VIEW_LIBS="$$$$KIT_LIBS_$(2) $$(call handoff_top_macro_libs,$(1),$(2))" \
	  VIEW_SDC=$$< VIEW_RC=$$(HANDOFF_PLATFORM)/setRC.tcl VIEW_RCX=$$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	  VIEW_NAME=$$(HANDOFF_TOP_STEM_$(1))_$(2) VIEW_LIB=$$(HANDOFF_TOP_$(1))/kvpu_top_$(2).lib.new \
	  VIEW_SPEF=$$(HANDOFF_SPEF_$(1)_$(2)) LAYOUT_DB=$$(HANDOFF_TOP_DB_$(1)) \
	  $$(HANDOFF_SESSION) flow/scripts/write_routed_view.tcl \
	  > $$(HANDOFF_WORK)/kvpu_top_$(1)/view_$(2).log 2>&1 \
	  || { tail -n 20 $$(HANDOFF_WORK)/kvpu_top_$(1)/view_$(2).log; exit 1; }
	mv $$(HANDOFF_TOP_$(1))/kvpu_top_$(2).lib.new $$(HANDOFF_TOP_$(1))/kvpu_top_$(2).lib
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top,$(revision))))

handoff: test-check-handoff-sdc test-handoff-write-sdc $(HANDOFF_CLUSTER)/MANIFEST.txt $(HANDOFF_GRADE_CLUSTER)/MANIFEST.txt \
  $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/kvpu_top_$(revision)/MANIFEST.txt)
	@$(handoff_verdicts)

# the check must pass a plain SDC and fail one that sources the sign-off
# installation's sdc.tcl, one that names a port that the netlist lacks, one
# whose reference pin sits behind a clock gate held open by case analysis and
# one that leaves only a gated register without a clock
HANDOFF_BAD = tests/cases/handoff_sdc_bad
HANDOFF_BAD_OUT = $(HANDOFF_WORK)/handoff_sdc_bad
handoff_check_case = python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF_BAD)/$(1).sdc \
  --netlist $(HANDOFF_BAD)/pair.v --top pair \
  --lef $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lib $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  --timer $(HANDOFF_TIMER) --log $(HANDOFF_BAD_OUT)/$(1).log > $(HANDOFF_BAD_OUT)/$(1).out 2>&1

test-check-handoff-sdc:
	@mkdir -p $(HANDOFF_BAD_OUT)
	@$(call handoff_check_case,good) || { cat $(HANDOFF_BAD_OUT)/good.out; \
	  echo "check_handoff_sdc failed a plain SDC"; exit 1; }
	@rm -f $(HANDOFF_BAD_OUT)/failures.txt
	@for case in sources_file missing_port unclocked_reference unclocked_register; do \
	  if $(call handoff_check_case,$$case); then cat $(HANDOFF_BAD_OUT)/$$case.out; \
	    echo "check_handoff_sdc passed $$case.sdc"; exit 1; fi; \
	  echo "$$case.sdc:"; cat $(HANDOFF_BAD_OUT)/$$case.out; \
	  sed -n "s/^FAIL /$$case: /p" $(HANDOFF_BAD_OUT)/$$case.out >> $(HANDOFF_BAD_OUT)/failures.txt; \
	done
	@diff -u $(HANDOFF_BAD)/expected_failures.txt $(HANDOFF_BAD_OUT)/failures.txt \
	  || { echo "check_handoff_sdc failed otherwise than expected"; exit 1; }
	@echo "check_handoff_sdc failed as expected"

check-handoff-sdc: test-check-handoff-sdc $(HANDOFF_CHECKS)
	@$(handoff_verdicts)

# the session that writes the SDC must stop where a query of the project's
# SDC matches nothing, since the written file would silently lack that
# constraint; shown on the cluster's routed layout
test-handoff-write-sdc: $(HANDOFF_CLUSTER_DB) $(HANDOFF_CLUSTER_FINAL)/kvpu_cluster_slow.spef $(HANDOFF_KIT)
	@mkdir -p $(HANDOFF_BAD_OUT)
	@if . $(HANDOFF_KIT) && HANDOFF_LIBS="$$KIT_LIBS_slow $(HANDOFF_CLUSTER_MACRO_LIBS)" \
	    LAYOUT_DB=$(HANDOFF_CLUSTER_DB) HANDOFF_SPEF=$(HANDOFF_CLUSTER_FINAL)/kvpu_cluster_slow.spef \
	    HANDOFF_SDC=$(HANDOFF_BAD)/project_missing_port.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_BAD_OUT)/project_missing_port.sdc \
	    $(HANDOFF_SESSION) flow/handoff/write_sdc.tcl > $(HANDOFF_BAD_OUT)/project_missing_port.log 2>&1; then \
	  echo "write_sdc.tcl wrote an SDC whose project file names a missing port"; exit 1; fi
	@grep 'match nothing: get_ports op_data_valid; get_ports op_data_valid$$' $(HANDOFF_BAD_OUT)/project_missing_port.log \
	  || { tail -n 5 $(HANDOFF_BAD_OUT)/project_missing_port.log; \
	       echo "write_sdc.tcl failed otherwise than expected"; exit 1; }
	@echo "write_sdc.tcl failed as expected"

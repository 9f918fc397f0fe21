# netlist to prove
# Any netlist but the synthesized one is taken to have stitched scan chains, so scan_out is taken
# off both sides unless EQCHECK_SCAN_<level> says otherwise.

# EQUIV_STAGE=place proves the placed netlist, EQUIV_STAGE=final the routed one of the hand-off
EQUIV_STAGE ?= synth
equiv_netlist = $(if $(filter place,$(EQUIV_STAGE)),$(BUILD)/$(1)/results/asap7/$(1)/base/3_place.v,$(if \
  $(filter final,$(EQUIV_STAGE)),$(BUILD)/$(1)/final/$(1).v,$(BUILD)/$(1)/synth/synth.v))
EQCHECK_NETLIST_kvpu_cluster ?= $(call equiv_netlist,kvpu_cluster)
EQCHECK_NETLIST_kvpu_top ?= $(call equiv_netlist,kvpu_top)
EQCHECK_SCAN_kvpu_cluster ?= $(if $(filter $(BUILD)/kvpu_cluster/synth/synth.v,$(EQCHECK_NETLIST_kvpu_cluster)),0,1)
EQCHECK_SCAN_kvpu_top ?= $(if $(filter $(BUILD)/kvpu_top/synth/synth.v,$(EQCHECK_NETLIST_kvpu_top)),0,1)

# the top's chains end on the first cluster's scan_in pins once stitched; the proof joins them to the
# scan_in port again, as the RTL has them
EQCHECK_JOIN_kvpu_top := --connect u_cluster0.scan_in=scan_in

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with its inputs one folder below
EQCHECK_ROOT := $(shell realpath -m $(BUILD))

.PHONY: equiv-cluster equiv-top eqcheck-inputs

equiv-cluster: $(BUILD)/kvpu_cluster/eqcheck/passed
equiv-top: $(BUILD)/kvpu_top/eqcheck/passed

define eqcheck_level
EQCHECK_JOB_$(1) ?= tools/eqcheck/$(1).yaml
$(BUILD)/$(1)/eqcheck/inputs.sha256: eqcheck-inputs $(EQCHECK_NETLIST_$(1))
	@mkdir -p $$(@D)
	@{ sha256sum $(EQCHECK_NETLIST_$(1)) $$(SYNTH_FILES_$(1)) $$(EQCHECK_JOB_$(1)) tools/eqcheck/remove_ports.py; \
	   gatesyn --version; eqcheck --version; \
	   echo "scan $(EQCHECK_SCAN_$(1)) blackboxes $$(SYNTH_BLACKBOXES_$(1))"; \
	   echo "files $$(SYNTH_FILES_$(1))"; echo "liberty $$(SYNTH_LIBS)"; } > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(BUILD)/$(1)/eqcheck/passed: $(BUILD)/$(1)/eqcheck/inputs.sha256
	rm -f $$@
	$$(eval work := $$(EQCHECK_ROOT)/$(1)/eqcheck)
	rm -rf $$(work)/in $$(work)/job.yaml $$(work)/report.json $$(work)/eqcheck.log $$(work)/run.log
	mkdir -p $$(work)/in
	gatesyn ref --top $$(SYNTH_TOP_$(1)) $$(addprefix --lib ,$$(SYNTH_LIBS)) \
	  $$(if $$(filter-out -,$$(SYNTH_BLACKBOXES_$(1))),--blackbox $$(SYNTH_BLACKBOXES_$(1))) \
	  $(if $(filter 1,$(EQCHECK_SCAN_$(1))),--remove-port scan_out) \
	  -o $$(work)/in/ref.v --findings $$(work)/in/ref.findings $$(SYNTH_FILES_$(1)) > $$(work)/ref.log 2>&1 \
	  || { tail -n 20 $$(work)/ref.log; exit 1; }
	$(if $(filter 1,$(EQCHECK_SCAN_$(1))),\
	  python3 tools/eqcheck/remove_ports.py $(EQCHECK_JOIN_$(1)) $(EQCHECK_NETLIST_$(1)) $$(work)/in/net.v $$(SYNTH_TOP_$(1)) scan_out,\
	  cp $(EQCHECK_NETLIST_$(1)) $$(work)/in/net.v)
	if [ -d $(BUILD)/$(1)/synth/stages ]; then cp -r $(BUILD)/$(1)/synth/stages $$(work)/in/stages; fi
	{ cat $$(EQCHECK_JOB_$(1)); \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "liberty_files: [$$(subst $$(eval) ,$$(comma) ,$$(strip $$(foreach lib,$$(SYNTH_LIBS),'$$(lib)')))]"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(work)/in/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  if [ -d $$(work)/in/stages ]; then echo "hints: ['in/stages']"; fi; } > $$(work)/job.yaml
	cd $$(work) && eqcheck --config job.yaml > run.log 2>&1 || { status=$$$$?; tail -n 20 run.log; \
	  echo "eqcheck $(1): exit $$$$status, not equivalent or not proved"; exit 1; }
	grep -h "Verdict" $$(work)/run.log
	touch $$@
endef
comma := ,
$(foreach level,kvpu_cluster kvpu_top,$(eval $(call eqcheck_level,$(level))))

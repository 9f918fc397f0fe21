# A level is synthesized again only when the content of its RTL, the script, the SDC or these
# settings changes, because inputs.sha256 is rewritten only when its text differs.

SYNTH_THREADS := 4
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT first, since the first library sets the units; the fakeram views last
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeram_256x128.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

SYNTH_FILES_kvpu_cluster ?= $(call design_files,kvpu_cluster)
SYNTH_FILES_kvpu_top ?= $(call design_files,kvpu_top)
SYNTH_SDC_kvpu_cluster ?= constraints/kvpu_cluster_func.sdc
SYNTH_SDC_kvpu_top ?= constraints/kvpu_top_func.sdc
SYNTH_BLACKBOXES_kvpu_cluster := -
SYNTH_BLACKBOXES_kvpu_top := kvpu_cluster
SYNTH_TOP_kvpu_cluster := kvpu_cluster
SYNTH_TOP_kvpu_top := kvpu_top

.PHONY: synth-cluster synth-top synth-inputs

synth-cluster: $(BUILD)/kvpu_cluster/synth/synth.v
synth-top: $(BUILD)/kvpu_top/synth/synth.v

define synth_level
$(BUILD)/$(1)/synth/inputs.sha256: synth-inputs
	@mkdir -p $$(@D)
	@{ sha256sum $$(SYNTH_FILES_$(1)) tools/synth.tcl $$(SYNTH_SDC_$(1)) /opt/signoff/sdc.tcl; \
	   gatesyn --version; \
	   echo "grade $$$${KVPU_GRADE:-release}"; \
	   echo "top $$(SYNTH_TOP_$(1)) threads $(SYNTH_THREADS) blackboxes $(SYNTH_BLACKBOXES_$(1))"; \
	   echo "files $$(SYNTH_FILES_$(1))"; echo "liberty $(SYNTH_LIBS)"; } > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi

$(BUILD)/$(1)/synth/synth.v: export SYNTH_LIBERTY = $(SYNTH_LIBS)
$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.sha256
	rm -rf $$(@D)/stages $$@ $$(@D)/counts.txt
	gatesyn tools/synth.tcl $$(SYNTH_TOP_$(1)) $$(@D) $$(SYNTH_SDC_$(1)) $(SYNTH_THREADS) \
	  $(SYNTH_BLACKBOXES_$(1)) $$(SYNTH_FILES_$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 20 $$(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $$(@D)/synth.log
	@cat $$(@D)/counts.txt
endef
$(foreach level,kvpu_cluster kvpu_top $(GRADE_LEVELS),$(eval $(call synth_level,$(level))))

# the patched RTL of the ERROR bit 5 change, synthesized as the top's new
# reference netlist with the release's script, SDC and settings

ECO_SYNTH_DIR := $(BUILD)/eco/kvpu_top/synth
ECO_SYNTH_FILES = $(addprefix $(BUILD)/eco/src/,$(SYNTH_FILES_kvpu_top))

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/synth.v

$(ECO_SYNTH_DIR)/inputs.sha256: synth-inputs $(BUILD)/eco/src/applied
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SYNTH_FILES) tools/synth.tcl $(SYNTH_SDC_kvpu_top) /opt/signoff/sdc.tcl; \
	   gatesyn --version; \
	   echo "top kvpu_top threads $(SYNTH_THREADS) blackboxes $(SYNTH_BLACKBOXES_kvpu_top)"; \
	   echo "files $(ECO_SYNTH_FILES)"; echo "liberty $(SYNTH_LIBS)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_SYNTH_DIR)/synth.v: export SYNTH_LIBERTY = $(SYNTH_LIBS)
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(@D)/stages $@ $(@D)/counts.txt
	gatesyn tools/synth.tcl kvpu_top $(@D) $(SYNTH_SDC_kvpu_top) $(SYNTH_THREADS) \
	  $(SYNTH_BLACKBOXES_kvpu_top) $(ECO_SYNTH_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
	@cat $(@D)/counts.txt

# Tool commands and the synthesis step, for the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesis_step,LEVEL): the level's netlist from its RTL and functional constraints
define synthesis_step
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth.log
endef

# Worst functional setup path of each level and corner with scan_en held at
# 0, beside the sign-off's own, from any build folder (FSO_BUILD) and
# sign-off folder (FSO_SIGNOFF), into FSO_DIR

FSO_BUILD ?= $(BUILD)
FSO_CHANNEL_VIEWS ?= $(FSO_BUILD)/dlenc_channel/views
FSO_SIGNOFF ?= $(FSO_BUILD)/signoff
FSO_DIR ?= $(BUILD)/functional_scan_off
FSO_CORNERS := SS TT FF

# Each level is timed by OpenROAD, the sign-off's own timer, because the
# layout tool takes no clock reconvergence pessimism off port paths whose
# delay names a reference pin, and the scan paths are such paths. The flat
# session runs in the layout tool: OpenROAD had not linked the hierarchy
# after 30 minutes.
FSO_TIMER ?= openroad -no_splash -exit -threads $(NUM_THREADS)
FSO_FLAT_TIMER ?= $(LAYOUT)

FSO_INPUTS = $(FSO_BUILD)/dlenc_channel/final.def $(FSO_BUILD)/dlenc_channel/final.spef $(FSO_BUILD)/dlenc_channel/final.v \
    $(FSO_BUILD)/quince_dlenc/final.def $(FSO_BUILD)/quince_dlenc/final.spef $(FSO_BUILD)/quince_dlenc/final.v \
    $(addprefix $(FSO_CHANNEL_VIEWS)/dlenc_channel,.lef _slow.lib _typical.lib _fast.lib)

# $(call fso_session,SCOPE,CORNER,TIMER)
fso_session = SCOPE=$(1) CORNER=$(2) OUT_DIR=$(FSO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
    CHANNEL_VIEWS=$(FSO_CHANNEL_VIEWS) CHANNEL_DEF=$(FSO_BUILD)/dlenc_channel/final.def \
    CHANNEL_SPEF=$(FSO_BUILD)/dlenc_channel/final.spef CHANNEL_NETLIST=$(FSO_BUILD)/dlenc_channel/final.v \
    TOP_DEF=$(FSO_BUILD)/quince_dlenc/final.def TOP_SPEF=$(FSO_BUILD)/quince_dlenc/final.spef \
    TOP_NETLIST=$(FSO_BUILD)/quince_dlenc/final.v \
    $(3) scripts/functional_scan_off.tcl > $(FSO_DIR)/$(1)_$(2).log 2>&1 \
    || { grep -E 'Error|ERROR' $(FSO_DIR)/$(1)_$(2).log | tail -5; echo "FAIL  functional scan-off: $(1) at $(2)"; exit 1; }

.PHONY: functional-scan-off
functional-scan-off:
	@for path in $(FSO_INPUTS); do test -s $$path || { echo "FAIL  functional scan-off: $$path missing"; exit 1; }; done
	@mkdir -p $(FSO_DIR)
	rm -f $(FSO_DIR)/*.session
	@$(foreach corner,$(FSO_CORNERS),$(call fso_session,dlenc_channel,$(corner),$(FSO_TIMER)) && \
	    $(call fso_session,quince_dlenc,$(corner),$(FSO_TIMER)) && \
	    $(call fso_session,flat,$(corner),$(FSO_FLAT_TIMER)) && ) true
	$(PYTHON) scripts/functional_scan_off.py --dir $(FSO_DIR) --signoff $(FSO_SIGNOFF) --corners $(FSO_CORNERS) \
	    --output $(FSO_DIR)/functional_scan_off.rpt

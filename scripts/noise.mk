# Coupled timing and parallel runs of both final layouts, with the failing
# endpoints by net class, from any build folder (NOISE_BUILD), into NOISE_DIR

NOISE_BUILD ?= $(BUILD)
NOISE_CHANNEL_VIEWS ?= $(NOISE_BUILD)/dlenc_channel/views
NOISE_DIR ?= $(BUILD)/noise
NOISE_CORNERS := slow fast

.PHONY: noise-report

# $(call noise_session,LEVEL,CORNER): one corner of one level, three readings
noise_session = LEVEL=$(1) BUILD_DIR=$(NOISE_DIR) OUT_DIR=$(NOISE_DIR) CORNER=$(2) \
    DATABASE=$(NOISE_BUILD)/$(1)/final.odb SPEF=$(NOISE_BUILD)/$(1)/final.spef CHANNEL_VIEWS=$(NOISE_CHANNEL_VIEWS) \
    $(LAYOUT) $(NOISE_TIMING) > $(NOISE_DIR)/$(1)_$(2).log 2>&1 \
    || { tail -20 $(NOISE_DIR)/$(1)_$(2).log; echo "FAIL  coupled timing of $(1) at $(2)"; exit 1; }

# The SRAM rings and the partitions are the regions at the top; the
# partition has its own SRAMs. The coupled worst paths' nets are looked up.
NOISE_TOP_REGIONS := $(foreach ring,0 1 2 3,--region ring$(ring)=u_ring$(ring)/*) \
    $(foreach channel,0 1 2 3,--region u_ch$(channel)=u_ch$(channel))
NOISE_CHANNEL_REGIONS := --region srams=u_banks/*
noise_runs = $(PYTHON) scripts/parallel_runs.py --def $(NOISE_BUILD)/$(1)/final.def \
    --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    --lef $(NOISE_CHANNEL_VIEWS)/dlenc_channel.lef $(2) \
    --nets $(NOISE_DIR)/$(1)_slow_coupled_setup.nets --nets $(NOISE_DIR)/$(1)_fast_coupled_hold.nets \
    --output $(NOISE_DIR)/$(1).runs.rpt

NOISE_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(NOISE_BUILD)/$(level)/final,.odb .spef .def)) \
    $(addprefix $(NOISE_CHANNEL_VIEWS)/dlenc_channel,.lef _slow.lib _fast.lib)

noise-report:
	@for path in $(NOISE_INPUTS); do test -s $$path || { echo "FAIL  noise report: $$path missing"; exit 1; }; done
	@mkdir -p $(NOISE_DIR)
	rm -f $(NOISE_DIR)/*.done $(NOISE_DIR)/*.links.tsv
	@$(foreach level,$(LEVELS),$(foreach corner,$(NOISE_CORNERS),$(call noise_session,$(level),$(corner)) && )) true
	$(call noise_runs,dlenc_channel,$(NOISE_CHANNEL_REGIONS))
	$(call noise_runs,quince_dlenc,$(NOISE_TOP_REGIONS))
	$(PYTHON) scripts/noise_report.py --dir $(NOISE_DIR) --levels $(LEVELS) --corners $(NOISE_CORNERS) \
	    --output $(NOISE_DIR)/noise.rpt

# The top's worst IR-drop point from a sign-off's IR folder (IR_DIR), with
# the cells and power round it from the top-cells reports of the same layout
IR_DIR ?= $(BUILD)/signoff/quince_dlenc/ir
.PHONY: ir-hotspot
ir-hotspot: top-cells-report $(TOP_POWER_DIR)/instances.power
	$(PYTHON) scripts/ir_hotspot.py --ir $(IR_DIR) --def $(TOP_BUILD)/final.def --power $(TOP_POWER_DIR)/instances.power \
	    --origins $(TOP_CELLS_DIR)/origins.txt --output $(TOP_CELLS_DIR)/ir_hotspot.rpt

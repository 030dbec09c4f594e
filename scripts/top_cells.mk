# Where the top's own cells come from and which nets their buffers serve,
# from any build folder of the top (TOP_BUILD), into TOP_CELLS_DIR

TOP_BUILD ?= $(BUILD)/quince_dlenc
TOP_CHANNEL_BUILD ?= $(TOP_BUILD)/../dlenc_channel
TOP_CELLS_DIR ?= $(BUILD)/top_cells
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
    $(TOP_CHANNEL_BUILD)/views/dlenc_channel.lef
TOP_STAGES := 2_1_floorplan 2_2_scan_swap 2_3_tapcell 2_4_pdn 2_5_pins 3_1_global_place 3_2_scan_stitch \
    3_3_repair 3_4_detail_place 4_1_clock_tree 5_1_global_route 5_2_detail_route 5_3_eco 5_4_vt_swap final
top_stages_built = $(foreach stage,$(TOP_STAGES),$(if $(wildcard $(TOP_BUILD)/$(stage).odb),$(stage)))
# A layout still being built is counted up to its last database only with
# TOP_CELLS_PARTIAL=1; otherwise the count must match its final DEF.
TOP_CELLS_PARTIAL ?=

.PHONY: top-cells-report top-cells-report-bad top-net-classes top-cells-pictures

# instance listings of every stage database
top_stage_cells = mkdir -p $(TOP_CELLS_DIR)/stages && for stage in $(top_stages_built); do \
    STAGE_DB=$(TOP_BUILD)/$$stage.odb OUT_FILE=$(TOP_CELLS_DIR)/stages/$$stage.cells \
    SEGMENTS_FILE=$$(test $$stage = 5_1_global_route && echo $(TOP_CELLS_DIR)/5_1_segments.txt) \
    $(LAYOUT) scripts/stage_cells.tcl > $(TOP_CELLS_DIR)/stages/$$stage.log 2>&1 \
    || { tail -5 $(TOP_CELLS_DIR)/stages/$$stage.log; echo "FAIL  listing of $$stage"; exit 1; }; done

top-cells-report:
	@$(top_stage_cells)
	$(PYTHON) scripts/top_cells_report.py --stages $(TOP_CELLS_DIR)/stages --build $(TOP_BUILD) \
	    $(addprefix --lef ,$(TOP_CELL_LEFS)) --output $(TOP_CELLS_DIR)/origins.rpt --origins $(TOP_CELLS_DIR)/origins.txt \
	    $(if $(TOP_CELLS_PARTIAL),--partial) $(top_stages_built)

# Two bad inputs must each fail: the last listing with one hold buffer
# left out, which the final DEF still holds, and one cell renamed so that
# no step's rule knows it. The renamed cell is counted without the DEF,
# which would stop at the name first.
TOP_CELLS_BAD := $(TOP_CELLS_DIR)/bad
top_cells_last = $(lastword $(top_stages_built))
top_cells_bad = $(PYTHON) scripts/top_cells_report.py --stages $(TOP_CELLS_BAD)/$(1) --build $(TOP_BUILD) \
    $(addprefix --lef ,$(TOP_CELL_LEFS)) --output $(TOP_CELLS_BAD)/$(1).rpt $(2) $(top_stages_built)
top-cells-report-bad:
	@$(top_stage_cells)
	for case in dropped renamed; do \
	    $(PYTHON) tests/cases/top_cells/bad_listing.py $$case $(TOP_CELLS_DIR)/stages $(TOP_CELLS_BAD)/$$case \
	        --last $(top_cells_last) || exit 1; \
	done
	@$(call expect_check_fail,$@ (dropped),$(call top_cells_bad,dropped,$(if $(TOP_CELLS_PARTIAL),--partial)),$(TOP_CELLS_BAD)/dropped.rpt,differ in their own cells)
	@$(call expect_check_fail,$@ (renamed),$(call top_cells_bad,renamed,--partial),$(TOP_CELLS_BAD)/renamed.rpt,cells of unknown origin)

# power of every own cell at full load, typical corner: the testbench's
# workload window on both final netlists, read as the idle-power check reads it
TOP_POWER_DIR := $(TOP_CELLS_DIR)/power
TOP_CHANNEL_NETLIST := $(TOP_CHANNEL_BUILD)/final.v
$(TOP_POWER_DIR)/sim/power_tb: $(TOP_BUILD)/final.v $(TOP_CHANNEL_NETLIST) $(POWER_BENCH) scripts/power_cells.py
	@$(call power_sim_build,$(TOP_POWER_DIR),$(TOP_CHANNEL_NETLIST),$(TOP_BUILD)/final.v)

$(TOP_POWER_DIR)/instances.power: $(TOP_POWER_DIR)/sim/power_tb $(TOP_BUILD)/final.spef $(TOP_CHANNEL_BUILD)/final.spef \
        scripts/instance_power.tcl scripts/flat_design.tcl
	$(TOP_POWER_DIR)/sim/power_tb +test=workload +settle_ns=$(call window_field,workload,2) \
	    +window_ns=$(call window_field,workload,3) +dump=$(TOP_POWER_DIR)/workload.vcd > $(TOP_POWER_DIR)/workload.log 2>&1; \
	grep -E '^(POWER|BENCH)' $(TOP_POWER_DIR)/workload.log; \
	window="$$(awk '$$1 == "POWER" && $$2 == "WINDOW" { print $$4, $$5 }' $(TOP_POWER_DIR)/workload.log)"; \
	test -n "$$window" || { echo "FAIL  no window in $(TOP_POWER_DIR)/workload.log"; exit 1; }; \
	OUT_FILE=$@ DUMP=$(TOP_POWER_DIR)/workload.vcd WINDOW="$$window" SCOPE=power_activity_tb/bench/dut \
	CHANNEL_NETLIST=$(TOP_CHANNEL_NETLIST) TOP_NETLIST=$(TOP_BUILD)/final.v CHANNEL_SPEF=$(TOP_CHANNEL_BUILD)/final.spef \
	TOP_SPEF=$(TOP_BUILD)/final.spef PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	$(LAYOUT) scripts/instance_power.tcl > $@.log 2>&1 \
	    || { grep -E 'Error|ERROR' $@.log | tail -5; echo "FAIL  power session, see $@.log"; exit 1; }; \
	rm -f $(TOP_POWER_DIR)/workload.vcd

top-net-classes: top-cells-report $(TOP_POWER_DIR)/instances.power
	$(PYTHON) scripts/top_net_classes.py --def $(TOP_BUILD)/final.def $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    --origins $(TOP_CELLS_DIR)/origins.txt --power $(TOP_POWER_DIR)/instances.power \
	    --layer-rc $(PLATFORM_DIR)/setRC.tcl --output $(TOP_CELLS_DIR)/classes.rpt --buffers $(TOP_CELLS_DIR)/buffers.txt

# Buffers coloured by origin: green, the placer's own; cyan, design repair
# after global route; blue, other repair before routing; yellow, ports;
# magenta, clock tree and delay cells; red, hold (with the repair after
# global route, mostly hold); dark magenta, synthesis. Beside it the global
# route's track use.
TOP_PICTURE_GROUPS := place_buffers 0 route_design 2 place_design 7 place_timing 7 tree_timing 7 port 1 clock_tree 3 \
    tree_hold 4 route_timing 4 eco_hold 4 eco_timing 4 synthesis 6
# The same buffers by class: green, grid links; cyan, ring reads; yellow,
# egress; magenta, ingress; blue, distributor links; red, scan; dark
# magenta, clock. The rest are left out.
TOP_CLASS_GROUPS := grid 0 ring_read 2 egress 1 ingress 3 distributor 7 scan 4 clock 6
top_setting = $(shell sed -n 's/^set $(1) //p' flow/settings_quince_dlenc.tcl)

# $(call top_picture,NAME,TAG_COLUMN,GROUPS): the final DEF with the listed buffers highlighted
top_picture = PLATFORM_DIR=$(PLATFORM_DIR) CHANNEL_LEF=$(TOP_CHANNEL_BUILD)/views/dlenc_channel.lef \
    DEF=$(TOP_BUILD)/final.def LISTING=$(TOP_CELLS_DIR)/buffers.txt TAG_COLUMN=$(2) TAG_GROUPS="$(3)" RESOLUTION=0.4 \
    IMAGE=$(abspath $(TOP_CELLS_DIR))/$(1).png QT_QPA_PLATFORM=offscreen \
    openroad -gui -no_splash -exit scripts/top_cells_picture.tcl > $(TOP_CELLS_DIR)/$(1).log 2>&1 \
    || { tail -20 $(TOP_CELLS_DIR)/$(1).log; exit 1; }; \
    grep '^picture:' $(TOP_CELLS_DIR)/$(1).log; \
    test -s $(TOP_CELLS_DIR)/$(1).png || { echo "FAIL  no picture written, see $(TOP_CELLS_DIR)/$(1).log"; exit 1; }

top-cells-pictures: top-net-classes
	rm -f $(addprefix $(TOP_CELLS_DIR)/,buffers_by_origin.png buffers_by_class.png congestion_5_1.png)
	@$(call top_picture,buffers_by_origin,2,$(TOP_PICTURE_GROUPS))
	@$(call top_picture,buffers_by_class,1,$(TOP_CLASS_GROUPS))
	$(PYTHON) scripts/congestion_map.py --segments $(TOP_CELLS_DIR)/5_1_segments.txt --def $(TOP_BUILD)/final.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(TOP_CELL_LEFS)) \
	    --report $(TOP_BUILD)/5_1_congestion.rpt --layers $(call top_setting,signal_layers) \
	    --adjustment $(call top_setting,route_adjustment) --output $(TOP_CELLS_DIR)/congestion_5_1.png

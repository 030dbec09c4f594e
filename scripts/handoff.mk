# Hand-off views and reports of both levels, from their final databases

# HANDOFF_FROM is the build folder whose final files are handed off. Left at
# BUILD, the layouts are brought up to date first; pointed at another folder,
# its files are taken as they stand and nothing there is rebuilt or written.
HANDOFF_FROM ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
STA ?= sta
HANDOFF_SESSIONS := func_slow func_fast shift_slow shift_fast
HANDOFF_VIEW_CORNERS := slow typical fast
HANDOFF_WINDOWS := workload idle_wake
# the partition copy whose power is reported for the partition
HANDOFF_COPY := u_ch0

handoff_final = $(HANDOFF_FROM)/$(1)/final$(2)
handoff_inputs = $(foreach suffix,.odb .def .v _pg.v .spef .gds,$(call handoff_final,$(1),$(suffix)))
handoff_views = $(HANDOFF_DIR)/$(1)/views
handoff_work = $(HANDOFF_DIR)/$(1)/work
handoff_reports = $(HANDOFF_DIR)/$(1)/reports
HANDOFF_CHANNEL_VIEWS := $(call handoff_views,dlenc_channel)

# final.tcl writes the netlist with supply pins beside the database
$(foreach level,$(LEVELS),$(BUILD)/$(level)/final_pg.v): $(BUILD)/%/final_pg.v: $(BUILD)/%/final.odb

.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))

# $(call handoff_session,LOG,COMMAND): COMMAND with its output in LOG; a
# failure shows the log's end and stops the target
handoff_session = mkdir -p $(dir $(1)) && { $(2) > $(1) 2>&1 || { tail -20 $(1); echo "FAIL  hand-off step, see $(1)"; exit 1; }; }

# put after a report that judges a limit: a missed limit stays in the report
# (exit 1), and only a report that cannot be made (exit 2) fails the target
handoff_judged = ; status=$$?; test $$status -le 1 || { echo "FAIL  the report was not made"; exit 1; }

# $(call handoff_layout,LEVEL,LOG,SETTINGS,SCRIPT): a layout session on the
# level's final database and parasitics
handoff_layout = $(call handoff_session,$(2),LEVEL=$(1) \
    DATABASE=$(call handoff_final,$(1),.odb) SPEF=$(call handoff_final,$(1),.spef) \
    CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS) $(3) $(LAYOUT) $(4))

# power
# Both levels' final netlists run in the power testbench once for each window.
# Each dump is read twice, for the flat design and for one partition copy on
# its own, and deleted after.
HANDOFF_POWER := $(HANDOFF_DIR)/power
HANDOFF_POWER_SCRIPTS := scripts/flat_design.tcl scripts/flat_power.tcl
HANDOFF_NETLISTS := $(call handoff_final,dlenc_channel,.v) $(call handoff_final,quince_dlenc,.v)

$(HANDOFF_POWER)/sim.sha: $(HANDOFF_NETLISTS) FORCE
	$(call stamp,$(HANDOFF_NETLISTS) $(POWER_BENCH) scripts/power_cells.py)
$(HANDOFF_POWER)/sim/power_tb: $(HANDOFF_POWER)/sim.sha
	@$(call power_sim_build,$(HANDOFF_POWER),$(call handoff_final,dlenc_channel,.v),$(call handoff_final,quince_dlenc,.v))

# $(call handoff_power_session,OUT,WINDOW,SETTINGS): one power session on the dump of WINDOW
handoff_power_session = $(call handoff_session,$(1).log,OUT_FILE=$(1) DUMP=$(HANDOFF_POWER)/$(2).vcd \
    WINDOW="$$window" SCOPE=power_activity_tb/bench/dut CHANNEL_NETLIST=$(call handoff_final,dlenc_channel,.v) \
    TOP_NETLIST=$(call handoff_final,quince_dlenc,.v) CHANNEL_SPEF=$(call handoff_final,dlenc_channel,.spef) \
    TOP_SPEF=$(call handoff_final,quince_dlenc,.spef) PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
    $(3) $(LAYOUT) scripts/flat_power.tcl)

$(addprefix $(HANDOFF_POWER)/,$(addsuffix .done,$(HANDOFF_WINDOWS))): $(HANDOFF_POWER)/%.done: \
        $(HANDOFF_POWER)/sim/power_tb $(HANDOFF_POWER_SCRIPTS) constraints/dlenc_channel_func.sdc \
        $(call handoff_final,dlenc_channel,.spef) $(call handoff_final,quince_dlenc,.spef)
	@rm -f $@ $(HANDOFF_POWER)/$*.vcd
	@echo "power: $* window on the netlists, then the flat design and $(HANDOFF_COPY) alone"
	@$(HANDOFF_POWER)/sim/power_tb +test=$* +settle_ns=$(call window_field,$*,2) +window_ns=$(call window_field,$*,3) \
	    +dump=$(HANDOFF_POWER)/$*.vcd > $(HANDOFF_POWER)/$*.log 2>&1; \
	grep -E '^(POWER|BENCH)' $(HANDOFF_POWER)/$*.log; \
	window="$$(awk '$$1 == "POWER" && $$2 == "WINDOW" { print $$4, $$5 }' $(HANDOFF_POWER)/$*.log)"; \
	test -n "$$window" || { echo "FAIL  no window in $(HANDOFF_POWER)/$*.log"; exit 1; }; \
	$(call handoff_power_session,$(call handoff_work,quince_dlenc)/$*.power,$*) && \
	$(call handoff_power_session,$(call handoff_work,dlenc_channel)/$*.power,$*,COPY=$(HANDOFF_COPY))
	@rm -f $(HANDOFF_POWER)/$*.vcd
	@touch $@

# $(call handoff_level,LEVEL,PARTITION_VIEWS): every view and report of LEVEL;
# PARTITION_VIEWS, for the top, are the timing models of its partition at
# each corner (% stands for the corner)
define handoff_level
# abstract and timing models, one session each
$(call handoff_views,$(1))/$(1).lef: $(call handoff_inputs,$(1)) flow/views.tcl $(subst %,slow,$(2))
	@$$(call handoff_layout,$(1),$(call handoff_work,$(1))/views_lef.log,BUILD_DIR=$(call handoff_work,$(1)) \
	    VIEW=lef VIEWS_DIR=$$(@D),flow/views.tcl)
$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(call handoff_views,$(1))/$(1)_$(corner).lib): $(call handoff_views,$(1))/$(1)_%.lib: \
        $(call handoff_inputs,$(1)) flow/views.tcl $(call level_constraints,$(1)) $(2)
	@$$(call handoff_layout,$(1),$(call handoff_work,$(1))/views_$$*.log,BUILD_DIR=$(call handoff_work,$(1)) \
	    VIEW=$$* VIEWS_DIR=$$(@D),flow/views.tcl)

# timing in each mode at the slow and the fast corner
$(foreach session,$(HANDOFF_SESSIONS),$(call handoff_work,$(1))/$(session)/session.txt): $(call handoff_work,$(1))/%/session.txt: \
        $(call handoff_inputs,$(1)) flow/handoff_timing.tcl $(LAYOUT_COMMON) $(wildcard constraints/$(1)_*) \
        $(subst %,slow,$(2)) $(subst %,fast,$(2))
	@$$(call handoff_layout,$(1),$(call handoff_work,$(1))/$$*.log,BUILD_DIR=$(call handoff_reports,$(1)) \
	    MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) OUT_DIR=$$(@D),flow/handoff_timing.tcl)

# constraints of each mode, written out whole
$(foreach mode,func shift,$(call handoff_views,$(1))/$(1)_$(mode).sdc): $(call handoff_views,$(1))/$(1)_%.sdc: \
        $(call handoff_final,$(1),.v) $(call handoff_final,$(1),.spef) $(wildcard constraints/$(1)_*) \
        scripts/handoff_sdc.tcl $(subst %,slow,$(2))
	@$$(call handoff_session,$(call handoff_work,$(1))/sdc_$$*.log,LEVEL=$(1) MODE=$$* \
	    NETLIST=$(call handoff_final,$(1),.v) SPEF=$(call handoff_final,$(1),.spef) CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) OUT_FILE=$$@ $(STA) -no_splash -exit scripts/handoff_sdc.tcl)

# netlists and parasitics; the top's netlists carry the partition's module
$(call handoff_views,$(1))/$(1).v $(call handoff_views,$(1))/$(1)_pg.v: $(call handoff_views,$(1))/$(1)%.v: \
        $(call handoff_final,$(1),%.v) $(if $(2),$(call handoff_final,dlenc_channel,%.v))
	@mkdir -p $$(@D)
	cat $$^ > $$@
$(call handoff_views,$(1))/$(1).spef: $(call handoff_final,$(1),.spef)
	@mkdir -p $$(@D)
	cp $$< $$@

# the GDS, once it is seen to be the merged layout of the final DEF
$(call handoff_views,$(1))/$(1).gds: $(call handoff_final,$(1),.gds) $(call handoff_final,$(1),.def) scripts/handoff_gds.py
	@mkdir -p $$(@D) $(call handoff_reports,$(1))
	$(PYTHON) scripts/handoff_gds.py --def $(call handoff_final,$(1),.def) --gds $$< --top $(1) --empty 'fakeram*' \
	    --output $(call handoff_reports,$(1))/gds.rpt
	cp $$< $$@

# power at full load and idle
$(call handoff_reports,$(1))/power.rpt: $(addprefix $(HANDOFF_POWER)/,$(addsuffix .done,$(HANDOFF_WINDOWS))) scripts/idle_power_report.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/idle_power_report.py --output $$@ \
	    --views "$(HANDOFF_NETLISTS), parasitics $(call handoff_final,dlenc_channel,.spef)$(if $(2), and $(call handoff_final,quince_dlenc,.spef))" \
	    --full $(call handoff_work,$(1))/workload.power --full-log $(HANDOFF_POWER)/workload.log \
	    --idle $(call handoff_work,$(1))/idle_wake.power --idle-log $(HANDOFF_POWER)/idle_wake.log \
	    $(if $(2),,--srams 8 --design "the partition copy $(HANDOFF_COPY) alone under the partition's own constraints") \
	    $$(handoff_judged)

HANDOFF_FILES_$(1) := $(addprefix $(call handoff_views,$(1))/$(1),.gds .lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib) \
        .v _pg.v .spef _func.sdc _shift.sdc) \
    $(addprefix $(call handoff_reports,$(1))/,clocks.rpt power.rpt) \
    $(addprefix $(call handoff_work,$(1))/,$(addsuffix /session.txt,$(HANDOFF_SESSIONS)))
$(HANDOFF_DIR)/$(1)/manifest.rpt: $$(HANDOFF_FILES_$(1)) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --level $(1) --folder $(HANDOFF_DIR)/$(1) --platform $(PLATFORM_DIR) \
	    --output $$@
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.rpt
endef

$(eval $(call handoff_level,dlenc_channel))
$(eval $(call handoff_level,quince_dlenc,$(HANDOFF_CHANNEL_VIEWS)/dlenc_channel_%.lib))

# partition clocks, from its own functional sessions, which hold only the
# core's domains
$(call handoff_reports,dlenc_channel)/clocks.rpt: $(foreach corner,slow fast,$(call handoff_work,dlenc_channel)/func_$(corner)/session.txt) \
        scripts/clock_skew_report.py
	$(PYTHON) scripts/clock_skew_report.py --output $@ --copies '' --domains clk_core,clk_div2,clk_div4 \
	    --views "$(call handoff_final,dlenc_channel,.odb) and $(call handoff_final,dlenc_channel,.spef)" \
	    $(dir $(filter %/session.txt,$^)) $(handoff_judged)

# top clocks, from flat sessions with every partition copy, so that each
# copy's clk_div2 is held against the top's
HANDOFF_FLAT = $(call handoff_work,quince_dlenc)/flat_func_$(1)
$(foreach corner,slow fast,$(call HANDOFF_FLAT,$(corner))/session.txt): $(call HANDOFF_FLAT,%)/session.txt: \
        $(HANDOFF_NETLISTS) $(call handoff_final,dlenc_channel,.spef) $(call handoff_final,quince_dlenc,.spef) \
        $(FLAT_SCRIPTS) constraints/quince_dlenc_func.sdc constraints/flat_func.sdc
	@$(call handoff_session,$(@D).log,MODE=func CORNER=$* OUT_DIR=$(@D) \
	    CHANNEL_NETLIST=$(call handoff_final,dlenc_channel,.v) TOP_NETLIST=$(call handoff_final,quince_dlenc,.v) \
	    CHANNEL_SPEF=$(call handoff_final,dlenc_channel,.spef) TOP_SPEF=$(call handoff_final,quince_dlenc,.spef) \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) $(LAYOUT) scripts/flat_timing.tcl)
$(call handoff_reports,quince_dlenc)/clocks.rpt: $(foreach corner,slow fast,$(call HANDOFF_FLAT,$(corner))/session.txt) \
        scripts/clock_skew_report.py
	$(PYTHON) scripts/clock_skew_report.py --output $@ \
	    --views "$(HANDOFF_NETLISTS), parasitics $(call handoff_final,dlenc_channel,.spef) and $(call handoff_final,quince_dlenc,.spef)" \
	    $(dir $(filter %/session.txt,$^)) $(handoff_judged)

# The top reads the partition's hand-off models, which must be the views
# that its layout was built and signed off with. The top's GDS comes after
# those views, so it stands in for them here.
HANDOFF_VIEW_CHECK := $(call handoff_work,quince_dlenc)/partition_views.txt
$(HANDOFF_VIEW_CHECK): $(addprefix $(HANDOFF_CHANNEL_VIEWS)/dlenc_channel,.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),_$(corner).lib)) \
        $(call handoff_final,dlenc_channel,.gds) $(call handoff_final,quince_dlenc,.gds)
	@mkdir -p $(@D)
	for file in $(notdir $(filter %.lef %.lib,$^)); do \
	    cmp $(HANDOFF_CHANNEL_VIEWS)/$$file $(CHANNEL_VIEWS)/$$file \
	        || { echo "FAIL  $$file differs from the top's partition view in $(CHANNEL_VIEWS)"; exit 1; }; \
	done
	cmp $(call handoff_final,dlenc_channel,.gds) $(CHANNEL_VIEWS)/dlenc_channel.gds \
	    || { echo "FAIL  the partition's GDS differs from the one merged into the top"; exit 1; }
	echo "partition views equal to those in $(CHANNEL_VIEWS)" > $@
$(HANDOFF_DIR)/quince_dlenc/manifest.rpt: $(HANDOFF_VIEW_CHECK) $(call handoff_views,quince_dlenc)/dlenc_channel.spef
$(call handoff_views,quince_dlenc)/dlenc_channel.spef: $(call handoff_final,dlenc_channel,.spef)
	@mkdir -p $(@D)
	cp $< $@

# bad inputs
# The GDS check must fail on the partition's GDS with one standard cell
# emptied, and the manifest on the partition's hand-off without its fast
# model.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
.PHONY: check-handoff-bad
check-handoff-bad: $(call handoff_final,dlenc_channel,.gds) $(call handoff_final,dlenc_channel,.def) \
        $(HANDOFF_DIR)/dlenc_channel/manifest.rpt
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/dlenc_channel/views $(HANDOFF_BAD)/dlenc_channel/reports
	$(PYTHON) tests/cases/handoff/clear_cell.py $< INVx1_ASAP7_75t_R $(HANDOFF_BAD)/dlenc_channel.gds
	@$(call expect_check_fail,handoff GDS,$(PYTHON) scripts/handoff_gds.py --def $(word 2,$^) \
	    --gds $(HANDOFF_BAD)/dlenc_channel.gds --top dlenc_channel --empty 'fakeram*' --output $(HANDOFF_BAD)/gds.rpt,$(HANDOFF_BAD)/gds.rpt,INVx1_ASAP7_75t_R has no layout)
	for file in $(HANDOFF_DIR)/dlenc_channel/views/* $(HANDOFF_DIR)/dlenc_channel/reports/*; do \
	    ln -s $$file $(HANDOFF_BAD)/dlenc_channel/$$(basename $$(dirname $$file))/; \
	done
	rm $(HANDOFF_BAD)/dlenc_channel/views/dlenc_channel_fast.lib
	@$(call expect_check_fail,handoff manifest,$(PYTHON) scripts/handoff_manifest.py --level dlenc_channel \
	    --folder $(HANDOFF_BAD)/dlenc_channel --platform $(PLATFORM_DIR) --output $(HANDOFF_BAD)/manifest.rpt,$(HANDOFF_BAD)/manifest.rpt,dlenc_channel_fast.lib is missing)

# quince-dlenc build: synthesis and layout of both levels

NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
CHANNEL_VIEWS ?= $(abspath $(BUILD))/dlenc_channel/views
PYTHON ?= python3
SIGNOFF ?= signoff

export NUM_THREADS PLATFORM_DIR CHANNEL_VIEWS

LEVELS := dlenc_channel quince_dlenc

.PHONY: all place synth pictures FORCE
all: place
place: $(addprefix place-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))

include tools/tools.mk

# RTL of a level: its design file once it exists, else a plain list in flow/
design_file = $(if $(filter quince_dlenc,$(1)),design.json,designs/$(1).json)
rtl_files = $(if $(wildcard $(call design_file,$(1))),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_file,$(1))),$(shell grep -v '^\#' flow/$(1).files))
rtl_list = $(if $(wildcard $(call design_file,$(1))),$(call design_file,$(1)),flow/$(1).files)

# Content stamps: a stage is redone when the content of its inputs changes,
# never for a date alone. The stamp is rewritten only when the sums differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/common.tcl $(LAYOUT_HOOKS)
level_constraints = constraints/$(1)_func.sdc $(wildcard constraints/$(1)_*.tcl)
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The top's early run takes its netlist, since its configuration has no view
# of the partition for the placed DEF.
early_input = $(if $(filter quince_dlenc,$(1)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/placed.def)
view_lefs = $(if $(filter quince_dlenc,$(1)),--lef $(CHANNEL_VIEWS)/dlenc_channel.lef)

# Spare cells: every point of the core outside the macros lies within this
# distance of a group's centre, in um.
spare_reach = $(if $(filter quince_dlenc,$(1)),50,30)
spare_picture_resolution = $(if $(filter quince_dlenc,$(1)),0.25,0.15)
# $(call spare_check,LEVEL,DEF,LISTING,REPORT)
spare_check = $(PYTHON) scripts/check_spares.py --level $(1) --def $(2) --listing $(3) --output $(4) \
    --bound $(spare_reach) $(addprefix --lef ,$(PLATFORM_LEFS)) $(call view_lefs,$(1))

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUT): STAGE.odb from INPUT by SCRIPT
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(4) $(5) FORCE
	$$(call stamp,$(3) $(LAYOUT_COMMON) flow/settings_$(1).tcl $(call level_constraints,$(1)) $(4) $(5))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) INPUT=$(basename $(notdir $(4))) $(LAYOUT) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# $(call level_flow,LEVEL,EXTRA_INPUTS,ECO): ECO non-empty adds the timing
# repair on the routed layout ahead of the final views; every level then
# takes higher Vt flavours where slack allows (flow/vt_swap.tcl)
define level_flow
$(BUILD)/$(1)/synth.sha: $(call rtl_files,$(1)) $(call rtl_list,$(1)) $(2) FORCE
	$$(call stamp,$(call rtl_files,$(1)) $(call rtl_list,$(1)) $(SYNTH_SCRIPT) $(call level_constraints,$(1)) $(2))
$(call synthesis_step,$(1))
$(call layout_stage,$(1),2_1_floorplan,flow/floorplan_$(1).tcl,$(BUILD)/$(1)/synth.v,$(2))
$(call layout_stage,$(1),2_2_scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/2_1_floorplan.odb)
$(call layout_stage,$(1),2_3_tapcell,flow/tapcell.tcl,$(BUILD)/$(1)/2_2_scan_swap.odb)
$(call layout_stage,$(1),2_4_pdn,flow/pdn_$(1).tcl,$(BUILD)/$(1)/2_3_tapcell.odb)
$(call layout_stage,$(1),2_5_pins,flow/pins_$(1).tcl,$(BUILD)/$(1)/2_4_pdn.odb,flow/pins/$(1).pins)
$(call layout_stage,$(1),3_1_global_place,flow/global_place.tcl,$(BUILD)/$(1)/2_5_pins.odb,flow/spare_cells.tcl)
$(call layout_stage,$(1),3_2_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/3_1_global_place.odb)
$(call layout_stage,$(1),3_3_repair,flow/repair.tcl,$(BUILD)/$(1)/3_2_scan_stitch.odb)
$(call layout_stage,$(1),3_4_detail_place,flow/detail_place.tcl,$(BUILD)/$(1)/3_3_repair.odb)
$(call layout_stage,$(1),4_1_clock_tree,flow/clock_tree_$(1).tcl,$(BUILD)/$(1)/3_4_detail_place.odb,flow/clock_common.tcl)
$(call layout_stage,$(1),5_1_global_route,flow/global_route.tcl,$(BUILD)/$(1)/4_1_clock_tree.odb)
$(call layout_stage,$(1),5_2_detail_route,flow/detail_route.tcl,$(BUILD)/$(1)/5_1_global_route.odb)
$(if $(3),$(call layout_stage,$(1),5_3_eco,flow/eco.tcl,$(BUILD)/$(1)/5_2_detail_route.odb))
$(call layout_stage,$(1),5_4_vt_swap,flow/vt_swap.tcl,$(BUILD)/$(1)/$(if $(3),5_3_eco,5_2_detail_route).odb)
$(call layout_stage,$(1),final,flow/final.tcl,$(BUILD)/$(1)/5_4_vt_swap.odb,flow/clock_common.tcl)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/3_4_detail_place.odb
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb

# GDS: the DEF streamed with the platform's layer map, cells as instances
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/merge_gds.py $(2)
	$(PYTHON) flow/merge_gds.py --def $(BUILD)/$(1)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS) $(filter %.lef,$(2))) $(addprefix --gds ,$(PLATFORM_GDS) $(filter %.gds,$(2))) \
	    --empty 'fakeram*' --out $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) gds-$(1) picture-$(1) check-floorplan-$(1) check-floorplan-bad-$(1) early-$(1) \
    check-spares-$(1) check-spares-bad-$(1) spare-picture-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/2_5_pins.odb
place-$(1): $(BUILD)/$(1)/3_4_detail_place.odb
cts-$(1): $(BUILD)/$(1)/4_1_clock_tree.odb
route-$(1): $(BUILD)/$(1)/5_2_detail_route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/picture.tcl
	LEVEL=$(1) DEF=$(BUILD)/$(1)/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/final_picture.log; exit 1; }

picture-$(1): $(BUILD)/$(1)/placed.png
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def flow/picture.tcl
	LEVEL=$(1) DEF=$(BUILD)/$(1)/placed.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< $(call view_lefs,$(1))

# The check must fail on a copy with one mirrored SRAM turned back to R0, and
# the partition's on a copy whose die is one row taller than 2:1.
check-floorplan-bad-$(1): $(BUILD)/$(1)/placed.def
	$(PYTHON) tests/cases/check_floorplan/flip_macro.py $$< $(BUILD)/$(1)/flipped.def
	@$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/flipped.def $(call view_lefs,$(1)) \
	    > $(BUILD)/$(1)/flipped.log; status=$$$$?; grep '^FAIL' $(BUILD)/$(1)/flipped.log; \
	    test $$$$status -eq 1 && grep -q '^FAIL  pair .*pins facing' $(BUILD)/$(1)/flipped.log
	$(if $(filter dlenc_channel,$(1)),$(PYTHON) tests/cases/check_floorplan/stretch_die.py $$< $(BUILD)/$(1)/stretched.def)
	$(if $(filter dlenc_channel,$(1)),@$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/stretched.def \
	    > $(BUILD)/$(1)/stretched.log; status=$$$$?; grep '^FAIL' $(BUILD)/$(1)/stretched.log; \
	    test $$$$status -eq 1 && grep -q '^FAIL  outline .* height over width' $(BUILD)/$(1)/stretched.log)

early-$(1): $(call early_input,$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $$<

# spare cells of the final layout against the listing of their step
check-spares-$(1): $(BUILD)/$(1)/final.def
	@$(call spare_check,$(1),$$<,$(BUILD)/$(1)/spare_cells.rpt,$(BUILD)/$(1)/spares.rpt)

# Two bad inputs must each fail: the group nearest the core's south-west
# corner removed from the DEF and the listing, and one NAND input moved off
# its tie onto a net of the logic.
check-spares-bad-$(1): $(BUILD)/$(1)/final.def
	@mkdir -p $(BUILD)/$(1)/bad_spares
	for case in dropped untied; do \
	    $(PYTHON) tests/cases/check_spares/bad_spares.py $$$$case --def $$< --listing $(BUILD)/$(1)/spare_cells.rpt \
	        --out-def $(BUILD)/$(1)/bad_spares/$$$$case.def --out-listing $(BUILD)/$(1)/bad_spares/$$$$case.rpt || exit 1; \
	done
	@$$(call expect_check_fail,$$@ (dropped),$(call spare_check,$(1),$(BUILD)/$(1)/bad_spares/dropped.def,\
	    $(BUILD)/$(1)/bad_spares/dropped.rpt,$(BUILD)/$(1)/bad_spares/dropped.out),\
	    $(BUILD)/$(1)/bad_spares/dropped.out,um from the nearest group. farther than)
	@$$(call expect_check_fail,$$@ (untied),$(call spare_check,$(1),$(BUILD)/$(1)/bad_spares/untied.def,\
	    $(BUILD)/$(1)/bad_spares/untied.rpt,$(BUILD)/$(1)/bad_spares/untied.out),\
	    $(BUILD)/$(1)/bad_spares/untied.out,_nand2_0/A is on .* not on a tie net)

# the final layout with its spare cells highlighted, for doc/images
spare-picture-$(1): $(BUILD)/$(1)/final.def
	LEVEL=$(1) DEF=$$< IMAGE=doc/images/$(1)_spares.png HIGHLIGHT=$(BUILD)/$(1)/spare_cells.rpt \
	    RESOLUTION=$(call spare_picture_resolution,$(1)) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/spare_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/spare_picture.log; exit 1; }
	@grep '^picture:' $(BUILD)/$(1)/spare_picture.log
endef

$(eval $(call level_flow,dlenc_channel,,eco))

# The top places the partition by its abstract, times it by a model of each
# corner and streams its GDS, all written from the routed partition.
CHANNEL_BUILD := $(BUILD)/dlenc_channel
CHANNEL_VIEW_FILES := $(addprefix $(CHANNEL_VIEWS)/dlenc_channel,.lef _slow.lib _typical.lib _fast.lib .v .spef .gds .clocks.rpt)
$(CHANNEL_BUILD)/views.sha: $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.gds FORCE
	$(call stamp,flow/views.tcl $(LAYOUT_COMMON) flow/settings_dlenc_channel.tcl $(call level_constraints,dlenc_channel) \
	    $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.spef $(CHANNEL_BUILD)/final.gds)
$(CHANNEL_VIEWS)/dlenc_channel.lef: $(CHANNEL_BUILD)/views.sha
	@mkdir -p $(@D)
	for view in lef slow typical fast; do \
	    VIEW=$$view LEVEL=dlenc_channel BUILD_DIR=$(CHANNEL_BUILD) $(LAYOUT) flow/views.tcl \
	        > $(CHANNEL_BUILD)/views_$$view.log 2>&1 || { tail -30 $(CHANNEL_BUILD)/views_$$view.log; exit 1; }; \
	done
	cp $(CHANNEL_BUILD)/final.v $(CHANNEL_VIEWS)/dlenc_channel.v
	cp $(CHANNEL_BUILD)/final.spef $(CHANNEL_VIEWS)/dlenc_channel.spef
	cp $(CHANNEL_BUILD)/final.gds $(CHANNEL_VIEWS)/dlenc_channel.gds
	cp $(CHANNEL_BUILD)/6_final.clocks.rpt $(CHANNEL_VIEWS)/dlenc_channel.clocks.rpt
$(filter-out %.lef,$(CHANNEL_VIEW_FILES)): $(CHANNEL_VIEWS)/dlenc_channel.lef

.PHONY: views-dlenc_channel
views-dlenc_channel: $(CHANNEL_VIEW_FILES)

$(eval $(call level_flow,quince_dlenc,$(CHANNEL_VIEW_FILES),eco))

include tests/netlist/checks.mk
include tests/unit/unit.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/top_cells.mk
include scripts/noise.mk
include scripts/functional_scan_off.mk
include scripts/dropped_block.mk
include scripts/symbol_latency.mk

# Egress behind a framer that stalls. The bench list runs test=egress_duty
# with the framer ready in 80% of clk_fh cycles at random; this target runs
# it alone, with another framer where EGRESS_DUTY_ARGS sets one, for the
# integration notes' table.
EGRESS_DUTY_DIR ?= $(BUILD)/egress_duty
# +duty_permille=N, +duty_period=P and +duty_burst=B set another framer
EGRESS_DUTY_ARGS ?=
.PHONY: test-egress-duty
test-egress-duty:
	@mkdir -p $(EGRESS_DUTY_DIR)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(EGRESS_DUTY_DIR)/files.f
	@$(call bench_sim,$(EGRESS_DUTY_DIR)/files.f,quince_dlenc_tb,$(EGRESS_DUTY_DIR)/run.log,+test=egress_duty $(EGRESS_DUTY_ARGS)); \
	status=$$?; grep -h 'REs per 1000 clk_core cycles over\|^FIGURE' $(EGRESS_DUTY_DIR)/run.log | sed 's/^/      /'; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(EGRESS_DUTY_DIR)/run.log && ! grep -q '^ERROR' $(EGRESS_DUTY_DIR)/run.log; \
	then echo "PASS  egress_duty"; else echo "FAIL  egress_duty: exit $$status, see $(EGRESS_DUTY_DIR)/run.log"; exit 1; fi

# One run of the bench list, such as BENCH_TEST=owed_reads or
# BENCH_TEST=shift_reset (tests joined by commas run in turn). It passes
# with exit status 0, BENCH PASS and no assertion message.
BENCH_DIR ?= $(BUILD)/bench
BENCH_TEST ?= workload
.PHONY: test-bench
test-bench:
	@mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(BENCH_DIR)/files.f
	@log=$(BENCH_DIR)/$$(echo '$(BENCH_TEST)' | tr , _).log; \
	start=$$(date +%s); \
	$(call bench_sim,$(BENCH_DIR)/files.f,quince_dlenc_tb,$$log,+test=$(BENCH_TEST)); \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	{ grep -h '^FIGURE' $$log; grep -h '^ERROR' $$log | sort | uniq -c; grep -h '^BENCH FAIL' $$log; } | sed 's/^/      /'; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^ERROR' $$log; \
	then echo "PASS  $(BENCH_TEST) ($$seconds s)"; \
	else echo "FAIL  $(BENCH_TEST): exit $$status after $$seconds s, see $$log"; exit 1; fi

# the spare cells' check and its bad inputs run with the other sign-off scripts
SIGNOFF_SCRIPTS += $(foreach level,$(LEVELS),check-spares-$(level) check-spares-bad-$(level))

# benches, models and sign-off
.PHONY: test model signoff
test:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; done
# protocol models, outside CI (needs the rumur package)
model:
	bash formal/run_models.sh $(BUILD)/formal
# Both levels are built to GDS and signed off in their two modes.
# SIGNOFF_ARGS passes options to both runs, such as -j 8 --record; the
# project's own checks follow on the final netlists.
SIGNOFF_ARGS ?=
signoff: $(addprefix gds-,$(LEVELS))
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/dlenc_channel.toml -D build=$(BUILD)
	$(SIGNOFF) run $(SIGNOFF_ARGS) signoff/quince_dlenc.toml -D build=$(BUILD) -D channel_views=$(CHANNEL_VIEWS)
	$(MAKE) signoff-scripts CHANNEL_NETLIST=$(BUILD)/dlenc_channel/final.v TOP_NETLIST=$(BUILD)/quince_dlenc/final.v

# equivalence of the placed partition with its RTL
$(eval $(call equivalence_step,dlenc_channel,$(call design_file,dlenc_channel)))

# placed-design checks
# Both modes' constraints are read on the placed partition. Each bad input
# must fail with its own fault.
PLACED_CHECK = LEVEL=dlenc_channel BUILD_DIR=$(BUILD)/dlenc_channel $(LAYOUT) flow/check_placed.tcl
BAD_PLACED = $(BUILD)/dlenc_channel/bad_placed
BAD_DATABASE = LEVEL=dlenc_channel SOURCE=$(BUILD)/dlenc_channel/3_4_detail_place.odb \
    $(LAYOUT) tests/cases/check_placed/bad_database.tcl

.PHONY: check-placed-dlenc_channel check-placed-bad-dlenc_channel
check-placed-dlenc_channel: $(BUILD)/dlenc_channel/3_4_detail_place.odb
	for mode in func shift; do \
	    SDC=constraints/dlenc_channel_$$mode.sdc $(PLACED_CHECK) > $(BUILD)/dlenc_channel/check_placed_$$mode.log 2>&1; \
	    status=$$?; grep -h '^FAIL\|faults$$' $(BUILD)/dlenc_channel/check_placed_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done

# $(call expect_placed_fault,CASE,SETTING,PATTERN): the checks exit 1 with PATTERN
# on the bad input that SETTING names
define expect_placed_fault
	@$(2) $(PLACED_CHECK) > $(BAD_PLACED)/$(1).log 2>&1; status=$$?; grep '^FAIL' $(BAD_PLACED)/$(1).log; \
	    test $$status -eq 1 && grep -q '$(3)' $(BAD_PLACED)/$(1).log \
	    || { echo "$(1): the placed-design checks missed the fault"; exit 1; }
endef

check-placed-bad-dlenc_channel: $(BUILD)/dlenc_channel/3_4_detail_place.odb
	@mkdir -p $(BAD_PLACED)
	for case in misspelled undelayed; do \
	    $(PYTHON) tests/cases/check_placed/bad_sdc.py $$case constraints/dlenc_channel_func.sdc $(BAD_PLACED)/$$case.sdc || exit 1; \
	done
	for case in offgrid overlap unpowered unclocked; do \
	    CASE=$$case TARGET=$(BAD_PLACED)/$$case.odb $(BAD_DATABASE) > $(BAD_PLACED)/$$case.copy.log 2>&1 \
	        || { tail -5 $(BAD_PLACED)/$$case.copy.log; exit 1; }; \
	done
	$(call expect_placed_fault,misspelled,SDC=$(BAD_PLACED)/misspelled.sdc,^FAIL  .* read with [1-9])
	$(call expect_placed_fault,undelayed,SDC=$(BAD_PLACED)/undelayed.sdc,^FAIL  check_setup)
	$(call expect_placed_fault,offgrid,DATABASE=$(BAD_PLACED)/offgrid.odb,^FAIL  macro .* on the site grid)
	$(call expect_placed_fault,overlap,DATABASE=$(BAD_PLACED)/overlap.odb,^FAIL  check_placement)
	$(call expect_placed_fault,unpowered,DATABASE=$(BAD_PLACED)/unpowered.odb,^FAIL  [1-9][0-9]* of [0-9]* supply pins unconnected)
	$(call expect_placed_fault,unclocked,DATABASE=$(BAD_PLACED)/unclocked.odb,^FAIL  check_setup)

# landing check
# Every step runs on the same eight cores, whatever the machine offers, so
# that step times compare between runs.
CI_THREADS := 8
CI_CORES := 0-7
CI_TOP_CHECKS := lock,design,bench,coverage,mutants
CI_CHANNEL_CHECKS := lock,design,bench,mutants

# $(call ci_step,NAME,COMMAND): COMMAND, timed; a failure stops the check
ci_step = @echo "== $(1)"; start=$$(date +%s); $(2) || { echo "== $(1) FAILED"; exit 1; }; \
    echo "== $(1) passed in $$(( $$(date +%s) - start )) s"
CI_MAKE = taskset -c $(CI_CORES) $(MAKE) --no-print-directory NUM_THREADS=$(CI_THREADS)
CI_SIGNOFF = taskset -c $(CI_CORES) $(SIGNOFF) run -j $(CI_THREADS)

.PHONY: ci
ci:
	$(call ci_step,unit tests,$(PYTHON) -m pytest -q model)
	$(call ci_step,unit benches and their bad inputs,$(CI_MAKE) unit unit-bad)
	$(call ci_step,dropped-block cases on the partition,$(CI_MAKE) test-dropped-block test-dropped-block-bad)
	$(call ci_step,symbol latency on short blocks and cut sections,$(CI_MAKE) test-symbol-latency test-symbol-latency-bad \
	    test-symbol-latency-sections)
	$(call ci_step,design and bench checks with coverage and mutants,$(CI_SIGNOFF) signoff/quince_dlenc.toml --only $(CI_TOP_CHECKS) \
	    --out $(BUILD)/signoff/ci_quince_dlenc && $(CI_SIGNOFF) signoff/dlenc_channel.toml \
	    --only $(CI_CHANNEL_CHECKS) --out $(BUILD)/signoff/ci_dlenc_channel)
	$(call ci_step,partition placement and checks,$(CI_MAKE) place-dlenc_channel check-placed-dlenc_channel check-placed-bad-dlenc_channel)
	$(call ci_step,equivalence of the placed partition,$(CI_MAKE) equivalence-dlenc_channel)
	$(call ci_step,early sign-off of both levels,$(CI_MAKE) early-dlenc_channel early-quince_dlenc)
	$(call ci_step,floorplan and scan targets,$(CI_MAKE) check-floorplan-dlenc_channel check-floorplan-bad-dlenc_channel)
	@echo "ci: 9 passed, 0 failed"

FORCE:

# small pictures of the final layouts for doc/images (committed)
.PHONY: doc-pictures
doc-pictures: $(BUILD)/dlenc_channel/final.def $(BUILD)/quince_dlenc/final.def
	LEVEL=dlenc_channel DEF=$(BUILD)/dlenc_channel/final.def IMAGE=doc/images/dlenc_channel_final.png RESOLUTION=0.25 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/dlenc_channel/doc_picture.log 2>&1
	LEVEL=quince_dlenc DEF=$(BUILD)/quince_dlenc/final.def IMAGE=doc/images/quince_dlenc_final.png RESOLUTION=0.8 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/quince_dlenc/doc_picture.log 2>&1

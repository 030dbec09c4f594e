# Flat timing, clock skew, utilization, SLVT share and idle power of the
# built levels, each with a bad input that must fail

# Views that the checks read. They follow CHANNEL_NETLIST and TOP_NETLIST,
# which sign-off points at the final netlists. Before routing the placed ones
# stand in, with wire parasitics estimated from the placement.
CHECKS_DIR ?= $(BUILD)/checks
CHANNEL_SPEF ?= $(CHANNEL_NETLIST:.v=.spef)
TOP_SPEF ?= $(TOP_NETLIST:.v=.spef)
CHANNEL_DEF ?= $(CHANNEL_NETLIST:.v=.def)
TOP_DEF ?= $(TOP_NETLIST:.v=.def)
CHANNEL_FLOORPLAN ?= $(BUILD)/dlenc_channel/2_floorplan.def
TOP_FLOORPLAN ?= $(BUILD)/quince_dlenc/2_floorplan.def
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/dlenc_channel.lef
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(CHANNEL_LEF)

views_note = $(CHANNEL_NETLIST) and $(TOP_NETLIST), parasitics $(CHANNEL_SPEF) and $(TOP_SPEF)$(if \
    $(filter placed.v,$(notdir $(TOP_NETLIST) $(CHANNEL_NETLIST))), (placed netlists: no clock tree yet, and wire \
    RC estimated from the placement, so clock and timing figures are not those of the layout))
layout_note = $(CHANNEL_DEF) and $(TOP_DEF), floorplans $(CHANNEL_FLOORPLAN) and $(TOP_FLOORPLAN)

CHECK_TARGETS := check-flat-timing check-clock-skew check-utilization check-slvt check-idle-power check-clock-mux \
    check-coincident-edges
SIGNOFF_SCRIPTS += $(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS))
.PHONY: $(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS))

# $(call expect_check_fail,NAME,COMMAND,REPORT,PATTERN): COMMAND must exit 1
# and write a FAIL report with a line matching PATTERN
expect_check_fail = $(2) > /dev/null; status=$$?; head -1 $(3); \
    if test $$status -eq 1 && head -1 $(3) | grep -q '^FAIL' && grep -qE '$(4)' $(3); \
    then echo "PASS  $(1): the bad input fails as expected"; \
    else echo "FAIL  $(1): the bad input did not fail as expected (exit $$status)"; exit 1; fi

# placed parasitics, estimated
$(BUILD)/dlenc_channel/placed.spef $(BUILD)/quince_dlenc/placed.spef: $(BUILD)/%/placed.spef: \
        $(BUILD)/%/3_4_detail_place.odb scripts/placed_parasitics.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(LAYOUT) scripts/placed_parasitics.tcl > $(BUILD)/$*/placed_spef.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/placed_spef.log; exit 1; }

# flat sessions, one mode and one corner each
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SCRIPTS := scripts/flat_design.tcl scripts/flat_timing.tcl
FLAT_INPUTS = $(CHANNEL_NETLIST) $(TOP_NETLIST) $(CHANNEL_SPEF) $(TOP_SPEF) $(FLAT_SCRIPTS) \
    $(foreach mode,func shift,constraints/quince_dlenc_$(mode).sdc constraints/flat_$(mode).sdc)
# $(call flat_session,OUT_DIR,MODE,CORNER,FLAT_CONSTRAINTS)
flat_session = mkdir -p $(1) && rm -f $(1)/session.txt && \
    MODE=$(2) CORNER=$(3) OUT_DIR=$(1) FLAT_CONSTRAINTS=$(4) CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
    TOP_NETLIST=$(TOP_NETLIST) CHANNEL_SPEF=$(CHANNEL_SPEF) TOP_SPEF=$(TOP_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
    NUM_THREADS=$(NUM_THREADS) $(LAYOUT) scripts/flat_timing.tcl > $(1).log 2>&1 \
    || { grep -E 'Error|ERROR' $(1).log | tail -5; echo "FAIL  flat session $(2) $(3), see $(1).log"; exit 1; }

$(FLAT_DIR)/inputs.sha: $(CHANNEL_SPEF) $(TOP_SPEF) FORCE
	$(call stamp,$(FLAT_INPUTS))
$(addprefix $(FLAT_DIR)/,$(addsuffix /session.txt,$(FLAT_SESSIONS))): $(FLAT_DIR)/%/session.txt: $(FLAT_DIR)/inputs.sha
	@$(call flat_session,$(FLAT_DIR)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

check-flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix /session.txt,$(FLAT_SESSIONS)))
	@$(PYTHON) scripts/flat_timing_report.py --output $(CHECKS_DIR)/flat_timing.rpt \
	    --pairs $(CHECKS_DIR)/flat_timing_pairs.rpt --views "$(views_note)" $(addprefix $(FLAT_DIR)/,$(FLAT_SESSIONS))

# Two bad inputs must each fail: the flat constraints with u_ch2's clocks
# left out, and with one false path from clk_core to clk_div2.
BAD_DIR := $(CHECKS_DIR)/bad
BAD_FLAT_SDC := $(BAD_DIR)/flat_func_no_ch2.sdc
BAD_FLAT_REPORT := $(PYTHON) scripts/flat_timing_report.py --output $(BAD_DIR)/flat_timing.rpt \
    --pairs $(BAD_DIR)/flat_timing_pairs.rpt --views bad --require func:slow $(BAD_DIR)/flat_func_slow
BAD_FALSE_SDC := $(BAD_DIR)/flat_func_false_path.sdc
BAD_FALSE_REPORT := $(PYTHON) scripts/flat_timing_report.py --output $(BAD_DIR)/flat_timing_false_path.rpt \
    --pairs $(BAD_DIR)/flat_timing_false_path_pairs.rpt --views bad --require func:slow $(BAD_DIR)/flat_func_false_path
check-flat-timing-bad: $(FLAT_DIR)/inputs.sha
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/flat_timing/drop_copy.py constraints/flat_func.sdc u_ch2 $(BAD_FLAT_SDC)
	@$(call flat_session,$(BAD_DIR)/flat_func_slow,func,slow,$(BAD_FLAT_SDC))
	@$(call expect_check_fail,$@ (u_ch2 clocks),$(BAD_FLAT_REPORT),$(BAD_DIR)/flat_timing.rpt,u_ch2 grid link paths run .* expected clk_div2_ch2 > clk_div2)
	$(PYTHON) tests/cases/flat_timing/add_false_path.py constraints/flat_func.sdc clk_core clk_div2 $(BAD_FALSE_SDC)
	@$(call flat_session,$(BAD_DIR)/flat_func_false_path,func,slow,$(BAD_FALSE_SDC))
	@$(call expect_check_fail,$@ (false path),$(BAD_FALSE_REPORT),$(BAD_DIR)/flat_timing_false_path.rpt,exception among the core family: set_false_path .*clk_core.*clk_div2)

# divider muxes in shift
# The shift constraints cut the divider buffers, so this proof stands behind
# them: with test_mode at 1 each mux passes clk_core_gated for every divider
# value, and the divider drives nothing but its mux.
clock_mux = $(PYTHON) scripts/check_clock_mux.py --platform $(PLATFORM_DIR) --channel $(1) --top $(TOP_NETLIST) --output $(2)
check-clock-mux:
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_mux,$(CHANNEL_NETLIST),$(CHECKS_DIR)/clock_mux.rpt)

# The bad input is the partition with the select of its div2 mux reversed.
check-clock-mux-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/clock_mux/swap_select.py $(CHANNEL_NETLIST) $(BAD_DIR)/swapped_select.v
	@$(call expect_check_fail,$@,$(call clock_mux,$(BAD_DIR)/swapped_select.v,$(BAD_DIR)/clock_mux.rpt),$(BAD_DIR)/clock_mux.rpt,u_div2_mux depends on the div2 divider with test_mode at 1)

# coincident edges into the divided clocks
# The register pairs from the clk_core family into clk_div2 and clk_div4 come
# from the synthesized and final netlists, the partition's alone and both
# levels flat. Every source is watched in the bench's tests at the RTL, and
# none may change on a clk_core rise where its capturing clock also rises.
CHANNEL_SYNTH_NETLIST ?= $(BUILD)/dlenc_channel/synth.v
TOP_SYNTH_NETLIST ?= $(BUILD)/quince_dlenc/synth.v
EDGES_DIR := $(CHECKS_DIR)/coincident_edges
EDGES_REPORT := $(CHECKS_DIR)/coincident_edges.rpt
EDGES_SESSIONS := partition_synth partition_final flat_synth flat_final
EDGES_NETLISTS = $(CHANNEL_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST) $(CHANNEL_NETLIST) $(TOP_NETLIST)
# tests to run, comma separated; empty runs every test of the bench
EDGES_TESTS ?=
# Test mode bypasses the dividers, so there every divided clock rises on
# every core edge and the check does not apply; test=shift_reset runs there.
EDGES_EXCLUDE ?= shift_reset
# the design file of the RTL and bench, and its top RTL file
EDGES_DESIGN ?= design.json
EDGES_TOP_RTL ?= rtl/quince_dlenc.sv

$(EDGES_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@($(call require,$(EDGES_NETLISTS))) > $(EDGES_DIR)/inputs.log || { sed 's/^FAIL  /FAIL  coincident edges: /' \
	    $(EDGES_DIR)/inputs.log | tee $(EDGES_REPORT); exit 1; }
	$(call stamp,$(EDGES_NETLISTS) scripts/coincident_edges.tcl scripts/flat_design.tcl constraints/dlenc_channel_func.sdc \
	    constraints/quince_dlenc_func.sdc constraints/flat_func.sdc)

# $(call edges_session,NAME,SCOPE,CHANNEL_NETLIST,TOP_NETLIST)
define edges_session
$(EDGES_DIR)/$(1).pairs: $(EDGES_DIR)/inputs.sha
	@SCOPE=$(2) OUT_FILE=$$@ CHANNEL_NETLIST=$(3) TOP_NETLIST=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	    NUM_THREADS=$(NUM_THREADS) $(LAYOUT) scripts/coincident_edges.tcl > $(EDGES_DIR)/$(1).log 2>&1 \
	    || { echo "FAIL  coincident edges: the $(1) session did not finish, see $(EDGES_DIR)/$(1).log" \
	    | tee $(EDGES_REPORT); exit 1; }
endef
$(eval $(call edges_session,partition_synth,partition,$(CHANNEL_SYNTH_NETLIST)))
$(eval $(call edges_session,partition_final,partition,$(CHANNEL_NETLIST)))
$(eval $(call edges_session,flat_synth,flat,$(CHANNEL_SYNTH_NETLIST),$(TOP_SYNTH_NETLIST)))
$(eval $(call edges_session,flat_final,flat,$(CHANNEL_NETLIST),$(TOP_NETLIST)))

coincident_edges = $(PYTHON) scripts/check_coincident_edges.py --design $(EDGES_DESIGN) --output $(1) --work $(2) \
    $(foreach session,$(EDGES_SESSIONS),--$(subst _,-,$(session)) $(EDGES_DIR)/$(session).pairs) \
    --simulator '$(RTL_SIM)' --tests '$(EDGES_TESTS)' --exclude '$(EDGES_EXCLUDE)' --netlist-simulator '$(NETLIST_BENCH_SIM)' \
    --netlist-models '$(SIM_CELLS) $(SRAM_MODELS)'
check-coincident-edges: $(addprefix $(EDGES_DIR)/,$(addsuffix .pairs,$(EDGES_SESSIONS))) $(SIM_CELLS)
	@$(call coincident_edges,$(EDGES_REPORT),$(EDGES_DIR)/rtl)

# The bad input is the RTL with offset_div2_reg[9] inverted for its readers,
# the surviving mutant of run M1, against the same pairs.
BAD_EDGES_DIR := $(BAD_DIR)/coincident_edges
BAD_EDGES_RTL := $(BAD_EDGES_DIR)/quince_dlenc.sv
check-coincident-edges-bad: $(addprefix $(EDGES_DIR)/,$(addsuffix .pairs,$(EDGES_SESSIONS))) $(SIM_CELLS)
	@mkdir -p $(BAD_EDGES_DIR)
	sed -f tests/cases/coincident_edges/invert_offset_bit9.sed $(EDGES_TOP_RTL) > $(BAD_EDGES_RTL)
	@! cmp -s $(EDGES_TOP_RTL) $(BAD_EDGES_RTL) || { echo "FAIL  $@: the mutation changed nothing"; exit 1; }
	@$(call expect_check_fail,$@,$(call coincident_edges,$(BAD_EDGES_DIR)/coincident_edges.rpt,$(BAD_EDGES_DIR)) \
	    --replace $(EDGES_TOP_RTL)=$(BAD_EDGES_RTL) --label 'RTL with offset_div2_reg[9] inverted',$(BAD_EDGES_DIR)/coincident_edges.rpt,^  offset_div2_reg\[9\] u_clock_root\.clk_div2 )

# clock skew and insertion, from the functional sessions
check-clock-skew: $(FLAT_DIR)/func_slow/session.txt $(FLAT_DIR)/func_fast/session.txt
	@$(PYTHON) scripts/clock_skew_report.py --output $(CHECKS_DIR)/clock_skew.rpt --views "$(views_note)" \
	    $(FLAT_DIR)/func_slow $(FLAT_DIR)/func_fast

# Three bad inputs must each fail, all from the sessions' arrivals: one of
# u_ch1's clk_div2 registers 150 ps after the latest of them, one clk_fh
# register 150 ps after the latest of them, and every egress FIFO entry
# register (clk_div2_gate_entries) 150 ps earlier. A check that judged only
# the core clocks by name, each clock apart, passes the last two.
bad_skew_report = $(PYTHON) scripts/clock_skew_report.py --output $(BAD_DIR)/$(1).rpt --views bad \
    $(BAD_DIR)/$(1)/func_slow $(BAD_DIR)/$(1)/func_fast
check-clock-skew-bad: $(FLAT_DIR)/func_slow/session.txt $(FLAT_DIR)/func_fast/session.txt
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/clock_skew/late_register.py --clock clk_div2_ch1 --delay 150 \
	    --out $(BAD_DIR)/skew $(FLAT_DIR)/func_slow $(FLAT_DIR)/func_fast
	@$(call expect_check_fail,$@ (u_ch1 clk_div2),$(call bad_skew_report,skew),$(BAD_DIR)/skew.rpt,clk_div2 skew .* over 100 ps.*\(clk_div2_ch1\))
	$(PYTHON) tests/cases/clock_skew/late_register.py --clock clk_fh --delay 150 \
	    --out $(BAD_DIR)/skew_fh $(FLAT_DIR)/func_slow $(FLAT_DIR)/func_fast
	@$(call expect_check_fail,$@ (clk_fh),$(call bad_skew_report,skew_fh),$(BAD_DIR)/skew_fh.rpt,clk_fh skew .* over 100 ps.*\(clk_fh\)$$)
	$(PYTHON) tests/cases/clock_skew/shift_clock.py --clock clk_div2_gate_entries --delay -150 \
	    --out $(BAD_DIR)/skew_entries $(FLAT_DIR)/func_slow $(FLAT_DIR)/func_fast
	@$(call expect_check_fail,$@ (egress entries),$(call bad_skew_report,skew_entries),$(BAD_DIR)/skew_entries.rpt,clk_div2 skew .* over 100 ps.* \(clk_div2_gate_entries\) to )

# utilization at the floorplan and as placed
utilization = $(PYTHON) scripts/check_utilization.py --output $(1) --views "$(layout_note)" \
    $(addprefix --lef ,$(CHECK_LEFS)) --partition $(2) $(CHANNEL_DEF) --top $(TOP_FLOORPLAN) $(TOP_DEF)
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	@$(call utilization,$(CHECKS_DIR)/utilization.rpt,$(CHANNEL_FLOORPLAN))

# The bad input is the partition's floorplan with rows a third longer.
check-utilization-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/utilization/widen_core.py $(CHANNEL_FLOORPLAN) 1.33 $(BAD_DIR)/wide_floorplan.def
	@$(call expect_check_fail,$@,$(call utilization,$(BAD_DIR)/utilization.rpt,$(BAD_DIR)/wide_floorplan.def),$(BAD_DIR)/utilization.rpt,floorplan utilization is .* not within)

# SLVT share of each level
slvt = $(PYTHON) scripts/check_slvt.py --output $(1) --views "$(layout_note)" $(addprefix --lef ,$(CHECK_LEFS)) \
    --partition $(2) --top $(TOP_DEF)
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@$(call slvt,$(CHECKS_DIR)/slvt.rpt,$(CHANNEL_DEF))

# The bad input is the partition with two of every five logic cells in SLVT.
check-slvt-bad:
	@mkdir -p $(BAD_DIR)
	$(PYTHON) tests/cases/slvt/swap_to_slvt.py $(CHANNEL_DEF) 0.4 $(BAD_DIR)/slvt_partition.def
	@$(call expect_check_fail,$@,$(call slvt,$(BAD_DIR)/slvt.rpt,$(BAD_DIR)/slvt_partition.def),$(BAD_DIR)/slvt.rpt,dlenc_channel: .* SLVT. over 35%)

# idle power against full load
# Both levels' netlists run in the top-level testbench under the simulator,
# with cell models from the typical Liberty. The power wrapper dumps one
# window of each run, which the flat power session reads at the typical
# corner. Each dump is deleted once read.
POWER_DIR := $(CHECKS_DIR)/power
POWER_BENCH := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/dlenc_tb_pkg.sv \
    tb/dlenc_lane_source.sv tb/dlenc_egress_sink.sv tb/quince_dlenc_tb.sv tb/power_activity_tb.sv
POWER_WINDOWS := workload:1000:2000 idle_wake:50:200
POWER_SCRIPTS := scripts/flat_design.tcl scripts/flat_power.tcl

# $(call power_sim_build,DIR,CHANNEL_NETLIST,TOP_NETLIST): the testbench on both netlists in DIR/sim
power_sim_build = mkdir -p $(1) && \
    $(PYTHON) scripts/power_cells.py --platform $(PLATFORM_DIR) --output $(1)/cells.v $(2) $(3) && \
    verilator --binary --timing --trace -j $(NUM_THREADS) --top-module power_activity_tb --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir $(1)/sim -o power_tb $(1)/cells.v $(2) $(3) $(POWER_BENCH) > $(1)/build.log 2>&1 \
    || { tail -20 $(1)/build.log; echo "FAIL  simulation build in $(1)"; exit 1; }

# $(call power_run,DIR,TEST,SETTLE_NS,WINDOW_NS,CHANNEL_NETLIST,TOP_NETLIST,SPEF,OUT): one test's window
# dumped and read into OUT
power_run = rm -f $(8) && $(1)/sim/power_tb +test=$(2) +settle_ns=$(3) +window_ns=$(4) +dump=$(1)/$(2).vcd > $(1)/$(2).log 2>&1; \
    grep -E '^(POWER|BENCH)' $(1)/$(2).log; \
    window="$$(awk '$$1 == "POWER" && $$2 == "WINDOW" { print $$4, $$5 }' $(1)/$(2).log)"; \
    test -n "$$window" || { echo "FAIL  no window in $(1)/$(2).log"; exit 1; }; \
    OUT_FILE=$(8) DUMP=$(1)/$(2).vcd WINDOW="$$window" SCOPE=power_activity_tb/bench/dut \
    CHANNEL_NETLIST=$(5) TOP_NETLIST=$(6) CHANNEL_SPEF=$(CHANNEL_SPEF) TOP_SPEF=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
    NUM_THREADS=$(NUM_THREADS) $(LAYOUT) scripts/flat_power.tcl > $(8).log 2>&1 \
    || { grep -E 'Error|ERROR' $(8).log | tail -5; echo "FAIL  power session, see $(8).log"; exit 1; }; \
    rm -f $(1)/$(2).vcd

$(POWER_DIR)/sim.sha: FORCE
	$(call stamp,$(CHANNEL_NETLIST) $(TOP_NETLIST) $(POWER_BENCH) scripts/power_cells.py)
$(POWER_DIR)/power.sha: $(CHANNEL_SPEF) $(TOP_SPEF) FORCE
	$(call stamp,$(CHANNEL_SPEF) $(TOP_SPEF) $(POWER_SCRIPTS) constraints/quince_dlenc_func.sdc constraints/flat_func.sdc)
$(POWER_DIR)/sim/power_tb: $(POWER_DIR)/sim.sha
	@$(call power_sim_build,$(POWER_DIR),$(CHANNEL_NETLIST),$(TOP_NETLIST))
window_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(POWER_WINDOWS))))
$(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(word 1,$(subst :, ,$(window))).power): $(POWER_DIR)/%.power: \
        $(POWER_DIR)/sim/power_tb $(POWER_DIR)/power.sha
	@$(call power_run,$(POWER_DIR),$*,$(call window_field,$*,2),$(call window_field,$*,3),$(CHANNEL_NETLIST),$(TOP_NETLIST),$(TOP_SPEF),$@)

power_report = $(PYTHON) scripts/idle_power_report.py --output $(1) --views "$(views_note)" \
    --full $(POWER_DIR)/workload.power --full-log $(POWER_DIR)/workload.log --idle $(2).power --idle-log $(2).log
check-idle-power: $(POWER_DIR)/workload.power $(POWER_DIR)/idle_wake.power
	@$(call power_report,$(CHECKS_DIR)/idle_power.rpt,$(POWER_DIR)/idle_wake)

# The bad input is both netlists with every root gate's enable tied high,
# against the real full load.
BAD_POWER_DIR := $(BAD_DIR)/power
BAD_CHANNEL_NETLIST := $(BAD_POWER_DIR)/dlenc_channel.v
BAD_TOP_NETLIST := $(BAD_POWER_DIR)/quince_dlenc.v
check-idle-power-bad: $(POWER_DIR)/workload.power
	@mkdir -p $(BAD_POWER_DIR)
	$(PYTHON) tests/cases/idle_power/open_root_gates.py $(CHANNEL_NETLIST) $(BAD_CHANNEL_NETLIST)
	$(PYTHON) tests/cases/idle_power/open_root_gates.py $(TOP_NETLIST) $(BAD_TOP_NETLIST)
	@$(call power_sim_build,$(BAD_POWER_DIR),$(BAD_CHANNEL_NETLIST),$(BAD_TOP_NETLIST))
	@$(call power_run,$(BAD_POWER_DIR),idle_wake,$(call window_field,idle_wake,2),$(call window_field,idle_wake,3),$(BAD_CHANNEL_NETLIST),$(BAD_TOP_NETLIST),$(TOP_SPEF),$(BAD_POWER_DIR)/idle_wake.power)
	@$(call expect_check_fail,$@,$(call power_report,$(BAD_POWER_DIR)/idle_power.rpt,$(BAD_POWER_DIR)/idle_wake),$(BAD_POWER_DIR)/idle_power.rpt,idle standard-cell power is .* over 15%)

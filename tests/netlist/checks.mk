# Sign-off netlist simulations and their bad inputs

NETLIST_SIM_DIR ?= $(BUILD)/netlist_sim
CHANNEL_NETLIST ?= $(BUILD)/dlenc_channel/placed.v
TOP_NETLIST ?= $(BUILD)/quince_dlenc/placed.v
CHANNEL_SCAN_REPORT ?= $(BUILD)/dlenc_channel/scan_chains.rpt
TOP_SCAN_REPORT ?= $(BUILD)/quince_dlenc/scan_chains.rpt
SIM_THREADS ?= 4
EQUIVALENCE_DIR ?= $(BUILD)/final_equivalence

SRAM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
SIM_CELLS := $(NETLIST_SIM_DIR)/cells/cells.f
SIGNOFF_SCRIPTS := check-divider-phase check-reset-x check-scan-shift \
    check-divider-phase-bad check-reset-x-bad check-scan-shift-bad \
    check-equivalence-channel check-equivalence-top check-equivalence-channel-bad check-equivalence-top-bad \
    test-dropped-block test-dropped-block-netlist test-symbol-latency test-symbol-latency-bad \
    test-symbol-latency-sections test-symbol-latency-stress test-symbol-latency-stress-bad

.PHONY: signoff-scripts $(SIGNOFF_SCRIPTS)

# Every check runs, and the target fails if any of them did.
signoff-scripts:
	@failed=; for check in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  signoff scripts:$$failed"; exit 1; fi; \
	echo "PASS  signoff scripts"

# The kit models its RVT cells only. The L and SL cells differ in timing
# alone, so they take renamed copies of the same models.
CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
$(SIM_CELLS): tests/netlist/checks.mk
	@$(call require,$(CELL_MODELS))
	@test -n "$(CELL_MODELS)" || { echo "FAIL  no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D) && rm -f $@.new
	@for vt in R L SL; do for model in $(CELL_MODELS); do \
	    copy=$(@D)/$$(basename $$model .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy && echo $$copy >> $@.new || exit 1; \
	done; done
	@mv $@.new $@

# A missing input fails the check.
require = for file in $(1); do test -s $$file || { echo "FAIL  missing $$file"; exit 1; }; done

# $(call sim_files,NAME,FILES): option file NAME.f with the cell and SRAM models first
sim_files = mkdir -p $(NETLIST_SIM_DIR) && { cat $(SIM_CELLS) && printf '%s\n' $(SRAM_MODELS) $(2); } \
    > $(NETLIST_SIM_DIR)/$(1).f

# $(call expect_pass,NAME,LOG,TOP,PLUSARGS): passes on exit 0 with PASS as the log's verdict
expect_pass = $(call netlist_sim,$(NETLIST_SIM_DIR)/$(1).f,$(3),$(NETLIST_SIM_DIR)/$(2).log,$(4)); status=$$?; \
    cat $(NETLIST_SIM_DIR)/$(2).log; \
    test $$status -eq 0 && test "$$(grep -xE 'PASS|FAIL' $(NETLIST_SIM_DIR)/$(2).log | tail -1)" = PASS

# $(call expect_fail,NAME,TOP,PLUSARGS,PATTERN): the run must fail, with a log line matching PATTERN
expect_fail = $(call netlist_sim,$(NETLIST_SIM_DIR)/$(1).f,$(2),$(NETLIST_SIM_DIR)/$(1).log,$(3)); status=$$?; \
    grep -E '^FAIL' $(NETLIST_SIM_DIR)/$(1).log | head -20; \
    if test $$status -ne 0 && grep -qx FAIL $(NETLIST_SIM_DIR)/$(1).log && grep -qE '$(4)' $(NETLIST_SIM_DIR)/$(1).log; \
    then echo "PASS  $(1): the bad input fails as expected"; \
    else echo "FAIL  $(1): the bad input did not fail as expected (exit $$status)"; exit 1; fi

# divider phase at the five clock roots
check-divider-phase: $(SIM_CELLS)
	@$(call require,$(CHANNEL_NETLIST) $(TOP_NETLIST))
	@$(call sim_files,divider_phase,$(CHANNEL_NETLIST) $(TOP_NETLIST) tests/netlist/divider_phase_tb.sv)
	@$(call expect_pass,divider_phase,divider_phase,divider_phase_tb)

# The bad input has u_ch1's div4 flop toggling where div2 is high.
check-divider-phase-bad: $(SIM_CELLS)
	@$(call require,$(CHANNEL_NETLIST) $(TOP_NETLIST))
	$(PYTHON) tests/cases/divider_phase/div4_on_div2_high.py --channel $(CHANNEL_NETLIST) --top $(TOP_NETLIST) \
	    --instance u_ch1 --out $(NETLIST_SIM_DIR)/div4_fault
	@$(call sim_files,divider_phase_bad,$(CHANNEL_NETLIST) $(NETLIST_SIM_DIR)/div4_fault/dlenc_channel_div4_fault.v \
	    $(NETLIST_SIM_DIR)/div4_fault/quince_dlenc_div4_fault.v tests/netlist/divider_phase_tb.sv)
	@$(call expect_fail,divider_phase_bad,divider_phase_tb,,clk_div4 rises without a clk_div2 rise at u_ch1)

# control outputs after reset, with rst_n and fh_rst_n released together and
# with fh_rst_n released last
check-reset-x: $(SIM_CELLS)
	@$(call require,$(CHANNEL_NETLIST) $(TOP_NETLIST) $(wildcard tests/cases/mixed/lane*.hex))
	@$(call sim_files,reset_x,$(CHANNEL_NETLIST) $(TOP_NETLIST) tests/netlist/reset_x_tb.sv)
	@failed=0; \
	{ $(call expect_pass,reset_x,reset_x_together,reset_x_tb,+reset_order=together); } || failed=1; \
	{ $(call expect_pass,reset_x,reset_x_fh_last,reset_x_tb,+reset_order=fh_last); } || failed=1; \
	exit $$failed

# The bad input is the partition synthesized without the reset of
# cb_writer's in_block_reg, which holds dist_ready unknown.
check-reset-x-bad: $(SIM_CELLS)
	@$(call require,$(TOP_NETLIST))
	$(PYTHON) tests/cases/reset_x/drop_reset.py --out $(NETLIST_SIM_DIR)/reset_fault/src
	@$(call synthesis_copy,$(NETLIST_SIM_DIR)/reset_fault/src,dlenc_channel,$(abspath $(NETLIST_SIM_DIR))/reset_fault)
	@$(call sim_files,reset_x_bad,$(NETLIST_SIM_DIR)/reset_fault/synth.v $(TOP_NETLIST) tests/netlist/reset_x_tb.sv)
	@$(call expect_fail,reset_x_bad,reset_x_tb,+reset_order=fh_last,^FAIL  u_ch0 dist_ready unknown)

# scan shift through every chain, the partition alone and the whole chip
check-scan-shift: $(SIM_CELLS)
	@$(call require,$(CHANNEL_NETLIST) $(TOP_NETLIST) $(CHANNEL_SCAN_REPORT) $(TOP_SCAN_REPORT))
	@mkdir -p $(NETLIST_SIM_DIR)/scan_channel $(NETLIST_SIM_DIR)/scan_top
	$(PYTHON) scripts/scan_chains.py --channel-report $(CHANNEL_SCAN_REPORT) --channel-netlist $(CHANNEL_NETLIST) \
	    --out $(NETLIST_SIM_DIR)/scan_channel/scan_chains.svh
	$(PYTHON) scripts/scan_chains.py --channel-report $(CHANNEL_SCAN_REPORT) --channel-netlist $(CHANNEL_NETLIST) \
	    --top-report $(TOP_SCAN_REPORT) --top-netlist $(TOP_NETLIST) --out $(NETLIST_SIM_DIR)/scan_top/scan_chains.svh
	@$(call sim_files,scan_channel,$(CHANNEL_NETLIST) +incdir+$(NETLIST_SIM_DIR)/scan_channel +define+SCAN_CHANNEL \
	    tests/netlist/scan_shift_tb.sv)
	@$(call sim_files,scan_top,$(CHANNEL_NETLIST) $(TOP_NETLIST) +incdir+$(NETLIST_SIM_DIR)/scan_top \
	    tests/netlist/scan_shift_tb.sv)
	@failed=0; \
	{ $(call expect_pass,scan_channel,scan_channel,scan_shift_tb); } || failed=1; \
	{ $(call expect_pass,scan_top,scan_top,scan_shift_tb); } || failed=1; \
	exit $$failed

# The bad input is the partition with the scan inputs of two flops swapped.
check-scan-shift-bad: $(SIM_CELLS)
	@$(call require,$(CHANNEL_NETLIST) $(CHANNEL_SCAN_REPORT))
	@mkdir -p $(NETLIST_SIM_DIR)/scan_fault
	$(PYTHON) tests/cases/scan_shift/swap_scan.py $(CHANNEL_NETLIST) $(NETLIST_SIM_DIR)/scan_fault/dlenc_channel.v
	$(PYTHON) scripts/scan_chains.py --channel-report $(CHANNEL_SCAN_REPORT) \
	    --channel-netlist $(NETLIST_SIM_DIR)/scan_fault/dlenc_channel.v --out $(NETLIST_SIM_DIR)/scan_fault/scan_chains.svh
	@$(call sim_files,scan_shift_bad,$(NETLIST_SIM_DIR)/scan_fault/dlenc_channel.v \
	    +incdir+$(NETLIST_SIM_DIR)/scan_fault +define+SCAN_CHANNEL tests/netlist/scan_shift_tb.sv)
	@$(call expect_fail,scan_shift_bad,scan_shift_tb,,^FAIL  chain [0-9]+ .*(comes out|no chain))

# equivalence of the final netlists with their RTL
# Each level is synthesized afresh from the RTL of this tree, whose stages
# only guide the proof. The top takes the partitions as black boxes, so the
# partition is proved on its own.
# EQUIV_SOURCE names another source tree, with design files that name its
# RTL.
EQUIV_CHANNEL_SYNTH := $(EQUIVALENCE_DIR)/synth_dlenc_channel
EQUIV_TOP_SYNTH := $(EQUIVALENCE_DIR)/synth_quince_dlenc
EQUIV_SOURCE ?=
EQUIV_CHANNEL_DESIGN ?= designs/dlenc_channel.json
EQUIV_TOP_DESIGN ?= design.json
equivalence_synthesis = $(if $(EQUIV_SOURCE),$(call synthesis_run_from,$(EQUIV_SOURCE),$(1),$(abspath $(2))),\
    $(call synthesis_run,$(1),$(2)))

check-equivalence-channel:
	@$(call require,$(CHANNEL_NETLIST))
	@$(call equivalence_synthesis,dlenc_channel,$(EQUIV_CHANNEL_SYNTH))
	@$(call expect_equivalent,$@,$(EQUIV_CHANNEL_DESIGN),$(CHANNEL_NETLIST),$(EQUIV_CHANNEL_SYNTH)/stages,\
	    $(EQUIVALENCE_DIR)/dlenc_channel)

check-equivalence-top:
	@$(call require,$(TOP_NETLIST))
	@$(call equivalence_synthesis,quince_dlenc,$(EQUIV_TOP_SYNTH))
	@$(call expect_equivalent,$@,$(EQUIV_TOP_DESIGN),$(TOP_NETLIST),$(EQUIV_TOP_SYNTH)/stages,$(EQUIVALENCE_DIR)/quince_dlenc,\
	    dlenc_channel)

# The bad inputs are the final netlists with one AND gate made an OR gate.
check-equivalence-channel-bad:
	@$(call require,$(CHANNEL_NETLIST))
	$(PYTHON) tests/cases/equivalence/swap_gate.py $(CHANNEL_NETLIST) $(EQUIVALENCE_DIR)/bad/dlenc_channel.v
	@$(call equivalence_synthesis,dlenc_channel,$(EQUIV_CHANNEL_SYNTH))
	@$(call expect_different,$@,$(EQUIV_CHANNEL_DESIGN),$(EQUIVALENCE_DIR)/bad/dlenc_channel.v,\
	    $(EQUIV_CHANNEL_SYNTH)/stages,$(EQUIVALENCE_DIR)/dlenc_channel_bad)

check-equivalence-top-bad:
	@$(call require,$(TOP_NETLIST))
	$(PYTHON) tests/cases/equivalence/swap_gate.py $(TOP_NETLIST) $(EQUIVALENCE_DIR)/bad/quince_dlenc.v
	@$(call equivalence_synthesis,quince_dlenc,$(EQUIV_TOP_SYNTH))
	@$(call expect_different,$@,$(EQUIV_TOP_DESIGN),$(EQUIVALENCE_DIR)/bad/quince_dlenc.v,$(EQUIV_TOP_SYNTH)/stages,\
	    $(EQUIVALENCE_DIR)/quince_dlenc_bad,dlenc_channel)

# equivalence with release 1.3
# Release 1.5 changes function, so this check is no sign-off script. It
# runs at release 1.4 (commit bcf34d0), where both levels are synthesized
# afresh from the tree and proved equal, in
# functional mode, to release 1.3's RTL: the release commit's sources with
# the dropped-block patch that it shipped, rebuilt from git. The top takes
# the partitions as black boxes. The bad input is this tree's partition with
# the mapper's QPSK amplitude one lower, which must be found different.
RELEASE_1_3 := c60a999c0fcf0d53e889f868d8526bb956e60baa
RELEASE_DIR := $(EQUIVALENCE_DIR)/release_1_3
RELEASE_SRC := $(RELEASE_DIR)/src
release_rtl = $(PYTHON) scripts/release_rtl.py --commit $(RELEASE_1_3) --patch eco/dropped_block.patch --out $(RELEASE_SRC)

.PHONY: check-equivalence-release check-equivalence-release-bad
check-equivalence-release:
	@$(release_rtl)
	@$(call synthesis_run,dlenc_channel,$(RELEASE_DIR)/synth_dlenc_channel)
	@$(call expect_equivalent,$@ dlenc_channel,$(RELEASE_SRC)/designs/dlenc_channel.ref.json,\
	    $(RELEASE_DIR)/synth_dlenc_channel/synth.v,$(RELEASE_DIR)/synth_dlenc_channel/stages,$(RELEASE_DIR)/dlenc_channel)
	@$(call synthesis_run,quince_dlenc,$(RELEASE_DIR)/synth_quince_dlenc)
	@$(call expect_equivalent,$@ quince_dlenc,$(RELEASE_SRC)/design.ref.json,$(RELEASE_DIR)/synth_quince_dlenc/synth.v,\
	    $(RELEASE_DIR)/synth_quince_dlenc/stages,$(RELEASE_DIR)/quince_dlenc,dlenc_channel)

check-equivalence-release-bad:
	@$(release_rtl)
	$(PYTHON) tests/cases/equivalence/change_amplitude.py --out $(RELEASE_DIR)/bad/src
	@$(call synthesis_run_from,$(RELEASE_DIR)/bad/src,dlenc_channel,$(abspath $(RELEASE_DIR))/bad/synth_dlenc_channel)
	@$(call expect_different,$@,$(RELEASE_SRC)/designs/dlenc_channel.ref.json,$(RELEASE_DIR)/bad/synth_dlenc_channel/synth.v,\
	    $(RELEASE_DIR)/bad/synth_dlenc_channel/stages,$(RELEASE_DIR)/dlenc_channel_bad)

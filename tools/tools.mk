# Tool commands and the synthesis step, for the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# $(call synthesis_step,LEVEL): the level's netlist from its RTL and functional constraints
define synthesis_step
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha
	@mkdir -p $$(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	    $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth.log
endef

EQUIV_TOOL := eqcheck

# $(call equivalence_step,LEVEL,DESIGN_FILE): the placed, stitched netlist
# against the RTL, with scan_en held low and the scan outputs left out of both.
# eqcheck runs in the real job folder, with its inputs one folder below.
define equivalence_step
.PHONY: equivalence-$(1)
equivalence-$(1): $(BUILD)/$(1)/3_4_detail_place.odb
	$(PYTHON) tools/eqcheck_job.py --design $(2) --netlist $(BUILD)/$(1)/placed.v \
	    --stages $(BUILD)/$(1)/stages --out $(BUILD)/$(1)/equivalence --threads $(NUM_THREADS) \
	    --hold scan_en --remove-port scan_out --drop-cell TAPCELL_ASAP7_75t_R
	cd $(BUILD)/$(1)/equivalence && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; exit 1; }; }
	@grep -h 'Verdict' $(BUILD)/$(1)/equivalence/run.log
endef

SIM_TOOL := poppy

# $(call netlist_sim,FILE_LIST,TOP,LOG,PLUSARGS): a four-state run of gate
# netlists from X, with the cells' timing off. A run that passes ten minutes
# is stopped and fails.
netlist_sim = timeout 600 $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
    --seed 1 -f $(1) --top $(2) $(4) > $(3) 2>&1

# $(call synthesis_copy,SOURCE_DIR,LEVEL,OUT_DIR): a level synthesized from a
# copy of rtl/, designs/ and constraints/ in SOURCE_DIR (OUT_DIR absolute)
synthesis_copy = mkdir -p $(3) && cd $(1) && PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(SIM_THREADS) \
    $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) $(2) $(3) > $(3)/synth.log 2>&1 \
    || { tail -20 $(3)/synth.log; exit 1; }

# The bench on RTL for the check scripts, which fill in {files} (an option
# file), {top} and {plusargs}. A run that passes ten minutes is stopped and
# fails.
RTL_SIM = timeout 600 $(SIM_TOOL) sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --seed 1 \
    --timescale 1ns/1ps -f {files} --top {top} {plusargs}

# The bench on both levels' synthesized netlists for the check scripts,
# four-state from X with the cells' timing off. A run that passes twenty
# minutes is stopped and fails; the egress-duty run takes about nine at six
# threads and passed ten at three.
NETLIST_BENCH_SIM = timeout 1200 $(SIM_TOOL) sim -nospecify --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) \
    --seed 1 --timescale 1ns/1ps -f {files} --top {top} {plusargs}

# $(call unit_sim,FILE_LIST,TOP,LOG,SECONDS): a unit bench on RTL, four-state,
# on one thread. Benches that set no time unit take picoseconds. A run that
# passes SECONDS is stopped and fails.
unit_sim = timeout $(4) $(SIM_TOOL) sim --threads 1 --build-threads $(UNIT_THREADS) --seed 1 \
    --timescale 1ps/1ps -f $(1) --top $(2) > $(3) 2>&1

# Final netlists

# Fill, decap and tap cells have no function and no Liberty view.
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*
EQUIV_BUDGET ?= 900

# $(call synthesis_run,LEVEL,OUT_DIR): the level synthesized from the RTL of
# this tree, for the stages that guide the equivalence check. The partition's
# timing view is kept out, so the top sees a plain black box as the reference
# does. With the view read, the top's proof found no answer in 759 s (run Q1).
synthesis_run = rm -rf $(2) && mkdir -p $(2) && env -u CHANNEL_VIEWS PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
    $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# $(call synthesis_run_from,SOURCE_DIR,LEVEL,OUT_DIR): the same from a copy of
# the sources in SOURCE_DIR, such as the patched copy of an ECO (OUT_DIR
# absolute)
synthesis_run_from = rm -rf $(3) && mkdir -p $(3) && cd $(1) && env -u CHANNEL_VIEWS PLATFORM_DIR=$(PLATFORM_DIR) \
    NUM_THREADS=$(NUM_THREADS) $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) $(2) $(3) > $(3)/synth.log 2>&1 \
    || { tail -20 $(3)/synth.log; exit 1; }

# $(call final_equivalence,DESIGN_FILE,NETLIST,STAGES,OUT,BOXES): eqcheck of
# a final netlist in functional mode (scan_en and test_mode held at 0), with
# scan_out off both sides, the physical-only cells off the netlist copy and
# the modules BOXES compared at their pins. Leaves the exit status in status
# and the wall time in seconds. The outer time-out only catches a hang past
# the budget.
final_equivalence = $(PYTHON) tools/eqcheck_job.py --design $(1) --netlist $(2) --stages $(3) --out $(4) \
    --threads $(NUM_THREADS) --budget $(EQUIV_BUDGET) --hold scan_en --hold test_mode --remove-port scan_out \
    $(foreach cell,$(PHYSICAL_CELLS),--drop-cell '$(cell)') $(addprefix --blackbox ,$(5)) || exit 1; \
    start=$$(date +%s); \
    ( cd "$$(realpath $(4))" && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); \
    status=$$?; seconds=$$(( $$(date +%s) - start )); grep -h 'Verdict' $(4)/run.log || tail -20 $(4)/run.log

# $(call expect_equivalent,NAME,DESIGN_FILE,NETLIST,STAGES,OUT,OPTIONS): passes
# on exit 0 with the equivalent verdict, and on nothing else
expect_equivalent = $(call final_equivalence,$(2),$(3),$(4),$(5),$(6)); \
    if test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(5)/run.log; \
    then echo "PASS  $(1): the netlist equals its RTL ($$seconds s)"; \
    else echo "FAIL  $(1): no proof of equivalence (exit $$status after $$seconds s)"; exit 1; fi

# $(call expect_different,NAME,DESIGN_FILE,NETLIST,STAGES,OUT,OPTIONS): the bad
# input must end in exit 1 with a difference found. No answer (exit 2) fails.
expect_different = $(call final_equivalence,$(2),$(3),$(4),$(5),$(6)); \
    grep -h 'Found difference' $(5)/run.log | head -3; \
    if test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(5)/run.log; \
    then echo "PASS  $(1): the bad input fails as expected ($$seconds s)"; \
    else echo "FAIL  $(1): the bad input did not fail as expected (exit $$status after $$seconds s)"; exit 1; fi

# Timing of a final layout with the layout tool's coupling terms (set_signoff_aim -coupling 2)
NOISE_TIMING := tools/noise_timing.tcl

# $(call bench_sim,FILE_LIST,TOP,LOG,PLUSARGS): one RTL run of a directed bench
# on one thread. A run that passes two minutes is stopped and fails.
bench_sim = timeout 120 $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
    -f $(1) --top $(2) $(4) > $(3) 2>&1

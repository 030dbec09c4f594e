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
# four-state from X with the cells' timing off. A run that passes ten minutes
# is stopped and fails.
NETLIST_BENCH_SIM = timeout 600 $(SIM_TOOL) sim -nospecify --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) \
    --seed 1 --timescale 1ns/1ps -f {files} --top {top} {plusargs}

# $(call bench_sim,FILE_LIST,TOP,LOG,PLUSARGS): one RTL run of a directed bench
# on one thread. A run that passes two minutes is stopped and fails.
bench_sim = timeout 120 $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps \
    -f $(1) --top $(2) $(4) > $(3) 2>&1

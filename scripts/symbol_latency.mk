# Random short-block cases through test=short_blocks, with the partition's assertions on

LATENCY_SEEDS ?= 1 2 6 7
LATENCY_CASES := tests/cases/symbol_latency
LATENCY_DIR := $(BUILD)/symbol_latency
LATENCY_PERIOD_NS := 0.904225
# +latency_limit=N sets the monitor's limit, for its bad-input run
LATENCY_ARGS ?=
LATENCY_DESIGN ?= design.json
# tree whose RTL is simulated; the bench, monitor and cases come from this tree
LATENCY_SRC ?= .
LATENCY_MONITOR ?= tests/monitors/symbol_latency_monitor.sv
# checkers bound into the partitions for these top runs alone, since they
# reach into the partition and hold only behind the port's limits
LATENCY_CHECKERS := tests/monitors/owed_ends_monitor.sv
# Case folders under LATENCY_CASES, one run each. The short_blocks run goes
# on with a cut_sections case: the folder's own cut_sections, else
# tests/cases/cut_sections. Each cut section must end one untimed symbol, so
# the monitor's counts for partitions 0 to 3 must equal that case's
# cut_sections line.
LATENCY_RUNS ?= $(addprefix seed,$(LATENCY_SEEDS))

# Regenerates the committed cases from the reference model
.PHONY: cases-symbol-latency
cases-symbol-latency:
	for seed in $(LATENCY_SEEDS); do \
	    $(PYTHON) tests/cases/random_short_blocks.py $$seed $(LATENCY_CASES)/seed$$seed || exit 1; \
	done

# Each case runs in a folder of its own whose tests/cases/short_blocks is that
# case. A case passes with exit status 0, the bench's BENCH PASS, no
# assertion message and four monitor lines without a symbol over the limit,
# whose counts of symbols ending on a cut are those of its cut_sections case.
# Every case is run before the target fails.
.PHONY: test-symbol-latency
test-symbol-latency:
	@mkdir -p $(LATENCY_DIR)
	@test -f $(LATENCY_MONITOR) || { echo "FAIL  no monitor $(LATENCY_MONITOR)"; exit 1; }
	@$(PYTHON) -c 'import json, os, sys; d = json.load(open("$(LATENCY_DESIGN)")); \
	    print("\n".join([os.path.abspath(os.path.join(sys.argv[1], f)) for f in d["files"]] \
	        + [os.path.abspath(f) for f in d["bench"]["files"] + sys.argv[2:]]))' \
	    $(LATENCY_SRC) $(LATENCY_MONITOR) $(LATENCY_CHECKERS) > $(LATENCY_DIR)/files.f
	@failed=0; for name in $(LATENCY_RUNS); do \
	    run=$(abspath $(LATENCY_DIR))/$$name; log=$$run/run.log; \
	    test -f $(LATENCY_CASES)/$$name/meta.txt || { echo "FAIL  $$name: no case in $(LATENCY_CASES)"; failed=1; continue; }; \
	    cutfolder=$(abspath $(LATENCY_CASES))/$$name/cut_sections; test -d $$cutfolder || cutfolder=$(abspath tests/cases/cut_sections); \
	    cutcounts=$$(sed -n 's/^cut_sections=//p' $$cutfolder/meta.txt); \
	    echo "$$cutcounts" | grep -qx '[0-9]*,[0-9]*,[0-9]*,[0-9]*' \
	        || { echo "FAIL  $$name: no cut counts for the four partitions in $$cutfolder/meta.txt"; failed=1; continue; }; \
	    mkdir -p $$run/tests/cases; ln -sfn $(abspath $(LATENCY_CASES))/$$name $$run/tests/cases/short_blocks; \
	    ln -sfn $$cutfolder $$run/tests/cases/cut_sections; \
	    start=$$(date +%s); \
	    ( cd $$run && $(call bench_sim,$(abspath $(LATENCY_DIR))/files.f,quince_dlenc_tb,$$log,+test=short_blocks $(LATENCY_ARGS) +period_ns=$(LATENCY_PERIOD_NS)) ); \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    fired=$$(grep -c "^ERROR: .*symbol's last RE" $$log); \
	    over=$$(grep -ho '[0-9]* over [0-9]*;' $$log | awk '{ total += $$1 } END { print total + 0 }'); \
	    cuts=$$(grep -o '^SYMBOL_LATENCY quince_dlenc_tb\.dut\.u_ch[0-3]\.u_symbol_latency_monitor: [0-9]* symbols ([0-9]* ending' $$log \
	        | sort | sed 's/.*(\([0-9]*\) ending/\1/' | paste -sd, -); \
	    grep -h -A1 "^ERROR: " $$log | grep -h 'Time:' | sed 's/^ */      /'; \
	    grep -h '^SYMBOL_LATENCY' $$log | sed 's/^SYMBOL_LATENCY quince_dlenc_tb.dut./      /; s/.u_symbol_latency_monitor//'; \
	    if [ $$status -eq 0 ] && [ $$fired -eq 0 ] && ! grep -q '^ERROR' $$log && grep -q '^BENCH PASS$$' $$log \
	        && ! grep -q 'BENCH FAIL' $$log && [ $$(grep -c '^SYMBOL_LATENCY .* 0 over ' $$log) -eq 4 ] \
	        && ! grep -q 'with no bank read recorded' $$log && [ "$$cuts" = "$$cutcounts" ]; \
	    then echo "PASS  $$name ($$seconds s)"; \
	    else echo "FAIL  $$name: exit $$status, symbol_latency fired $$fired times, $$over symbols over the monitor's limit, symbols ending on a cut $$cuts against $$cutcounts ($$seconds s), see $$log"; failed=1; fi; \
	done; exit $$failed

# Short final blocks and short sections after a cut, from
# tests/cases/latency_sections.py: the directed examples on lanes 0 and 1,
# whose egress ports are always ready, and random sections of both kinds on
# every lane. Judged as test-symbol-latency judges a seed.
LATENCY_SECTION_RUNS := directed $(addprefix random,31 32 33 34 35 36 37 38)

.PHONY: cases-symbol-latency-sections test-symbol-latency-sections
cases-symbol-latency-sections:
	$(PYTHON) tests/cases/latency_sections.py

test-symbol-latency-sections:
	@$(MAKE) --no-print-directory test-symbol-latency LATENCY_RUNS="$(LATENCY_SECTION_RUNS)" \
	    LATENCY_DIR=$(BUILD)/symbol_latency_sections

# Bad inputs: seed 1 on a copy of the RTL with one fault from tests/cases/assertions,
# which must fail with the named assertion's message. Each message must also
# give a figure over the assertion's limit, the figure that the property judged.
LATENCY_BAD := $(BUILD)/symbol_latency_bad

# $(call latency_fault,NAME,FILE,ASSERTION,MESSAGE,FIGURE,LIMIT): FILE of rtl/
# changed by NAME.sed, judged by ASSERTION's MESSAGE, whose FIGURE pattern
# ends in the number that must exceed LIMIT
define latency_fault
	@rm -rf $(LATENCY_BAD)/$(1) && mkdir -p $(LATENCY_BAD)/$(1)/rtl && cp rtl/*.sv $(LATENCY_BAD)/$(1)/rtl/
	@sed -f tests/cases/assertions/$(1).sed rtl/$(2) > $(LATENCY_BAD)/$(1)/rtl/$(2)
	@! cmp -s rtl/$(2) $(LATENCY_BAD)/$(1)/rtl/$(2) || { echo "FAIL  $(1): the fault changed nothing in rtl/$(2)"; exit 1; }
	@$(MAKE) --no-print-directory test-symbol-latency LATENCY_SEEDS=1 LATENCY_SRC=$(LATENCY_BAD)/$(1) \
	    LATENCY_DIR=$(LATENCY_BAD)/$(1)/run > $(LATENCY_BAD)/$(1)/make.log 2>&1; \
	status=$$(sed -n 's/^FAIL  seed1: exit \([0-9]*\),.*/\1/p' $(LATENCY_BAD)/$(1)/make.log); \
	log=$(LATENCY_BAD)/$(1)/run/seed1/run.log; \
	fired=$$(grep -c '$(4)' $$log); \
	within=$$(grep -o '$(5)' $$log | awk '$$NF <= $(6)' | wc -l); \
	grep --no-group-separator -m 2 -A 1 '$(4)' $$log | sed 's/^ */      /'; \
	if test -n "$$status" && test "$$status" -ne 0 && test $$fired -gt 0 && test $$within -eq 0; \
	then echo "PASS  $(1): $(3) fired $$fired times, as expected"; \
	else echo "FAIL  $(1): $(3) fired $$fired times, $$within messages within the limit (exit $${status:-unknown}), see $$log"; exit 1; fi
endef

.PHONY: test-symbol-latency-bad
test-symbol-latency-bad:
	$(call latency_fault,late_last_read,prefetch_row.sv,symbol_latency,symbol.s last RE reached the link,\
	    reached the link [0-9]*,16)
	$(call latency_fault,fivefold_owed,bit_selector.sv,ends_owed_bound,section ends at once,owes [0-9]*,4)

# Random stress on the partition's case bench: two-block sections whose second
# block has 1 to 11, 24 or 64 REs, a cut section followed by a short one,
# chains of small symbols back to back, and the sections whose symbols once
# reached the link 17 to 19 cycles after their last read (kind late). Each run
# is KIND:SEED:SECTIONS, with the egress always ready. A run passes with exit
# status 0, BENCH PASS, no assertion message and both partitions' monitor
# lines without a symbol over the limit.
STRESS_RUNS ?= late:1:0 $(foreach seed,1 2 3 4 5 6 7 8 9 10,pairs:$(seed):30 cuts:$(seed):30) \
    $(foreach seed,1 2 3 4,chain:$(seed):60)
STRESS_DIR ?= $(BUILD)/symbol_latency_stress
# tree whose RTL is simulated; the bench, monitor and generator come from this tree
STRESS_SRC ?= .
STRESS_ARGS ?=

.PHONY: test-symbol-latency-stress
test-symbol-latency-stress:
	@mkdir -p $(STRESS_DIR)
	@test -f $(LATENCY_MONITOR) || { echo "FAIL  no monitor $(LATENCY_MONITOR)"; exit 1; }
	@$(PYTHON) -c 'import json, os, sys; d = json.load(open("designs/dlenc_channel.json")); \
	    print("\n".join([os.path.abspath(os.path.join(sys.argv[1], f)) for f in d["files"]] \
	        + [os.path.abspath(f) for f in sys.argv[2:]]))' \
	    $(STRESS_SRC) $(DROP_MODELS) $(LATENCY_MONITOR) $(DROP_CASE_BENCH) > $(STRESS_DIR)/files.f
	@failed=0; symbols=0; for run in $(STRESS_RUNS); do \
	    kind=$${run%%:*}; rest=$${run#*:}; seed=$${rest%%:*}; sections=$${rest#*:}; \
	    case=$(abspath $(STRESS_DIR))/$$kind$$seed; log=$$case.log; \
	    $(PYTHON) tests/cases/symbol_latency_stress.py $$kind $$seed $$case --sections $$sections \
	        || { echo "FAIL  $$kind $$seed: no case"; failed=1; continue; }; \
	    $(call bench_sim,$(STRESS_DIR)/files.f,dlenc_channel_cases_tb,$$log,+case=$$case $$(cat $$case/plusargs) $(STRESS_ARGS)); \
	    status=$$?; \
	    fired=$$(grep -c "^ERROR: .*symbol's last RE" $$log); \
	    timed=$$(grep -o '^SYMBOL_LATENCY .*g_part.0.*: [0-9]* symbols ([0-9]* ending' $$log \
	        | sed 's/.*: \([0-9]*\) symbols (\([0-9]*\) ending/\1 \2/' | awk '{ print $$1 - $$2 }'); \
	    most=$$(grep -o 'most [0-9]* edges' $$log | awk '$$2 > m { m = $$2 } END { print m + 0 }'); \
	    symbols=$$(( symbols + $${timed:-0} )); \
	    if [ $$status -eq 0 ] && [ $$fired -eq 0 ] && ! grep -q '^ERROR' $$log && grep -q '^BENCH PASS$$' $$log \
	        && [ $$(grep -c '^SYMBOL_LATENCY .* 0 over ' $$log) -eq 2 ] && ! grep -q 'with no bank read recorded' $$log; \
	    then echo "PASS  $$kind $$seed: $${timed:-0} timed symbols, most $$most cycles"; \
	    else echo "FAIL  $$kind $$seed: exit $$status, symbol_latency fired $$fired times, most $$most cycles, see $$log"; \
	        failed=1; fi; \
	done; echo "$$symbols timed symbols on the truncating partition"; exit $$failed

# Bad input: the cut-and-short runs on a copy of the RTL whose early final read
# no longer waits for the terminators and earlier reads ahead of it, which must
# fail with the assertion's message.
STRESS_BAD := $(BUILD)/symbol_latency_stress_bad

.PHONY: test-symbol-latency-stress-bad
test-symbol-latency-stress-bad:
	@rm -rf $(STRESS_BAD) && mkdir -p $(STRESS_BAD)/tree/rtl && cp rtl/*.sv $(STRESS_BAD)/tree/rtl/
	@sed -f tests/cases/assertions/early_read_unguarded.sed rtl/prefetch_row.sv > $(STRESS_BAD)/tree/rtl/prefetch_row.sv
	@! cmp -s rtl/prefetch_row.sv $(STRESS_BAD)/tree/rtl/prefetch_row.sv \
	    || { echo "FAIL  early_read_unguarded: the fault changed nothing in rtl/prefetch_row.sv"; exit 1; }
	@$(MAKE) --no-print-directory test-symbol-latency-stress STRESS_SRC=$(STRESS_BAD)/tree STRESS_DIR=$(STRESS_BAD)/run \
	    STRESS_RUNS="cuts:1:30 cuts:2:30" > $(STRESS_BAD)/make.log 2>&1; status=$$?; \
	fired=$$(cat $(STRESS_BAD)/run/*.log | grep -c "^ERROR: .*symbol's last RE reached the link [0-9]*"); \
	grep '^FAIL\|^PASS' $(STRESS_BAD)/make.log | sed 's/^/      /'; \
	if [ $$status -ne 0 ] && [ $$fired -gt 0 ]; \
	then echo "PASS  early_read_unguarded: symbol_latency fired $$fired times, as expected"; \
	else echo "FAIL  early_read_unguarded: symbol_latency fired $$fired times (exit $$status), see $(STRESS_BAD)/make.log"; exit 1; fi

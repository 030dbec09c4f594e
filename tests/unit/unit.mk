# Unit benches on RTL and their bad inputs

UNIT_BENCHES := async_fifo bit_selector cb_writer clock_control clock_root gold_scrambler grid_ring \
    mapper re_packer
# tree whose rtl/ and tb/unit/ are run, such as the patched copy of an ECO
UNIT_SRC ?= .
UNIT_RTL ?= $(UNIT_SRC)/rtl
UNIT_DIR ?= $(BUILD)/unit
UNIT_THREADS ?= 2
UNIT_SECONDS ?= 120
UNIT_MODELS := tb/models/asap7_cells.sv tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
UNIT_RTL_FILES = $(sort $(wildcard $(UNIT_RTL)/*.sv))

.PHONY: unit unit-bad $(addprefix unit-,$(UNIT_BENCHES))

# Every bench runs, and the target fails if any of them did.
unit:
	@failed=; for bench in $(UNIT_BENCHES); do \
	    $(MAKE) --no-print-directory unit-$$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  unit benches:$$failed"; exit 1; fi; \
	echo "PASS  unit benches"

# $(call unit_run,NAME,BENCH,FILES,SECONDS): BENCH_tb from FILES, judged;
# NAME names the option file and the log
unit_run = mkdir -p $(UNIT_DIR) && test -n "$(UNIT_RTL_FILES)" \
    && printf '%s\n' $(UNIT_MODELS) $(3) > $(UNIT_DIR)/$(1).f \
    && { $(call unit_sim,$(UNIT_DIR)/$(1).f,$(2)_tb,$(UNIT_DIR)/$(1).log,$(4)); \
    sh tests/unit/judge.sh $(2) $$? $(UNIT_DIR)/$(1).log; }

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@$(call unit_run,$*,$*,$(UNIT_RTL_FILES) $(UNIT_SRC)/tb/unit/$*_tb.sv,$(UNIT_SECONDS))

# bad inputs
# Each is a copy of one RTL or bench file with one change, and the runner
# must fail it for the reason given. The hang has its own short time-out.
UNIT_BAD = $(UNIT_DIR)/bad
MUTATE = $(PYTHON) tests/cases/unit_bad/mutate.py
unit_rtl_with = $(filter-out $(UNIT_RTL)/$(notdir $(1)),$(UNIT_RTL_FILES)) $(1)

# $(call expect_unit_fail,NAME,BENCH,SECONDS,PATTERN,FILES): the run must fail
# with a verdict matching PATTERN
expect_unit_fail = { $(call unit_run,$(1),$(2),$(5),$(3)); } > $(UNIT_DIR)/$(1).verdict; status=$$?; \
    cat $(UNIT_DIR)/$(1).verdict; \
    if test $$status -ne 0 && grep -qE '$(4)' $(UNIT_DIR)/$(1).verdict; \
    then echo "PASS  $(1): the bad input fails as expected"; \
    else echo "FAIL  $(1): the bad input did not fail as expected"; exit 1; fi

# $(call expect_unit_assertion,NAME,BENCH,SECONDS,MESSAGE,FILES): the simulator
# must exit non-zero, with the assertion's MESSAGE in the log
expect_unit_assertion = { $(call unit_run,$(1),$(2),$(5),$(3)); } > $(UNIT_DIR)/$(1).verdict; \
    grep -m 1 -F '$(4)' $(UNIT_DIR)/$(1).log | sed 's/^/      /'; \
    if grep -q '^FAIL  $(2): exit [1-9]' $(UNIT_DIR)/$(1).verdict && grep -qF '$(4)' $(UNIT_DIR)/$(1).log; \
    then echo "PASS  $(1): the bad input fails as expected"; \
    else cat $(UNIT_DIR)/$(1).verdict; echo "FAIL  $(1): the bad input did not fail as expected"; exit 1; fi

unit-bad:
	@$(MUTATE) $(UNIT_RTL)/cb_banks.sv $(UNIT_BAD)/cb_banks.sv \
	    --old 'sram_wdata[n] = wr_data[32 * (n % 4) +: 32];' --new 'sram_wdata[n] = wr_data[32 * ((n + 1) % 4) +: 32];'
	@$(MUTATE) $(UNIT_RTL)/re_packer.sv $(UNIT_BAD)/re_packer.sv --old 'if (phase_reg) begin' --new 'if (!phase_reg) begin'
	@$(MUTATE) $(UNIT_RTL)/async_fifo.sv $(UNIT_BAD)/async_fifo.sv \
	    --old 'assign wr_ready = wr_active && !wr_full;' --new 'assign wr_ready = wr_active;'
	@$(MUTATE) $(UNIT_SRC)/tb/unit/mapper_tb.sv $(UNIT_BAD)/mapper_tb.sv --old '$$display("mapper_tb PASSED");' --new ''
	@$(MUTATE) $(UNIT_SRC)/tb/unit/clock_root_tb.sv $(UNIT_BAD)/clock_root_tb.sv --old '$$finish;' --new "wait (1'b0);"
	@$(MUTATE) $(UNIT_RTL)/grid_ring.sv $(UNIT_BAD)/grid_ring_edge.sv \
	    --old 'assign read_edge = (div2_toggle != core_seen);' --new 'assign read_edge = (div2_toggle == core_seen);'
	@$(MUTATE) $(UNIT_RTL)/grid_ring.sv $(UNIT_BAD)/grid_ring_address.sv \
	    --old '.addr  (read_edge ? read_address_q :' --new '.addr  (read_edge ? read_address :'
	@$(MUTATE) $(UNIT_RTL)/egress_reader.sv $(UNIT_BAD)/egress_reader.sv \
	    --old "<= 4'd5;" --new "<= 4'd6;"
	@$(call expect_unit_fail,bad_banks_lane,cb_writer,$(UNIT_SECONDS),^FAIL  cb_writer: exit 1,\
	    $(call unit_rtl_with,$(UNIT_BAD)/cb_banks.sv) $(UNIT_SRC)/tb/unit/cb_writer_tb.sv)
	@$(call expect_unit_fail,bad_packer_phase,re_packer,$(UNIT_SECONDS),^FAIL  re_packer: exit 1,\
	    $(call unit_rtl_with,$(UNIT_BAD)/re_packer.sv) $(UNIT_SRC)/tb/unit/re_packer_tb.sv)
	@$(call expect_unit_fail,bad_fifo_full,async_fifo,$(UNIT_SECONDS),^FAIL  async_fifo: error lines,\
	    $(call unit_rtl_with,$(UNIT_BAD)/async_fifo.sv) $(UNIT_SRC)/tb/unit/async_fifo_tb.sv)
	@$(call expect_unit_assertion,bad_ring_edges,grid_ring,$(UNIT_SECONDS),ring banks took the link side,\
	    $(call unit_rtl_with,$(UNIT_BAD)/grid_ring_edge.sv) $(UNIT_SRC)/tb/unit/grid_ring_tb.sv)
	@$(call expect_unit_fail,bad_ring_read_address,grid_ring,$(UNIT_SECONDS),^FAIL  grid_ring: error lines,\
	    $(call unit_rtl_with,$(UNIT_BAD)/grid_ring_address.sv) $(UNIT_SRC)/tb/unit/grid_ring_tb.sv)
	@$(call expect_unit_assertion,bad_reader_room,grid_ring,$(UNIT_SECONDS),still held a word for the FIFO,\
	    $(call unit_rtl_with,$(UNIT_BAD)/egress_reader.sv) $(UNIT_SRC)/tb/unit/grid_ring_tb.sv)
	@$(call expect_unit_fail,bad_mapper_quiet,mapper,$(UNIT_SECONDS),^FAIL  mapper: no pass line,\
	    $(UNIT_RTL_FILES) $(UNIT_BAD)/mapper_tb.sv)
	@$(call expect_unit_fail,bad_root_hang,clock_root,5,^FAIL  clock_root: time-out,\
	    $(UNIT_RTL_FILES) $(UNIT_BAD)/clock_root_tb.sv)
	@sed -f tests/cases/assertions/stale_candidate.sed $(UNIT_RTL)/prefetch_row.sv > $(UNIT_BAD)/prefetch_row.sv
	@! cmp -s $(UNIT_RTL)/prefetch_row.sv $(UNIT_BAD)/prefetch_row.sv \
	    || { echo "FAIL  bad_stale_candidate: the fault changed nothing"; exit 1; }
	@$(call expect_unit_assertion,bad_stale_candidate,bit_selector,$(UNIT_SECONDS),state of a dropped block still held,\
	    $(call unit_rtl_with,$(UNIT_BAD)/prefetch_row.sv) $(UNIT_SRC)/tb/unit/bit_selector_tb.sv)

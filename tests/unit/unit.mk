# Unit benches on RTL and their bad inputs

UNIT_BENCHES := async_fifo bit_selector cb_writer clock_control clock_root gold_scrambler grid_ring \
    mapper re_packer
UNIT_RTL ?= rtl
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
	@$(call unit_run,$*,$*,$(UNIT_RTL_FILES) tb/unit/$*_tb.sv,$(UNIT_SECONDS))

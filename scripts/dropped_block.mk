# Truncated sections on one partition, against the same sections without them

DROP_SEEDS ?= 2 24 45
DROP_DIR := $(BUILD)/dropped_block
DROP_FILES := rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_buffer.sv rtl/clock_root.sv \
    rtl/sram_256x32.sv rtl/cb_writer.sv rtl/cb_banks.sv rtl/row_setup.sv rtl/prefetch_row.sv \
    rtl/bank_arbiter.sv rtl/bit_selector.sv rtl/gold_scrambler.sv rtl/re_packer.sv \
    rtl/mapper_lane.sv rtl/mapper.sv rtl/dlenc_channel.sv tb/models/asap7_cells.sv \
    tb/models/fakeram7_256x32.sv tb/unit/dlenc_channel_drop_tb.sv

# Each seed passes only with its own last line BENCH PASS; every seed is run
# before the target fails.
.PHONY: test-dropped-block
test-dropped-block:
	@mkdir -p $(DROP_DIR)
	@printf '%s\n' $(abspath $(DROP_FILES)) > $(DROP_DIR)/files.f
	@failed=0; for seed in $(DROP_SEEDS); do \
	    log=$(DROP_DIR)/seed$$seed.log; \
	    $(call bench_sim,$(DROP_DIR)/files.f,dlenc_channel_drop_tb,$$log,+seed=$$seed); \
	    grep -h '^seed' $$log; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS  seed $$seed"; \
	    else echo "FAIL  seed $$seed, see $$log"; failed=1; fi; \
	done; exit $$failed

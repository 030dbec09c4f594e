# Release 1.3: the dropped-block fix as an ECO on release 1.2's layouts
#
# Release 1.2's RTL and flow stay as they are and still build its layouts.
# The RTL and bench changes are patches in eco/, applied to a copy of the
# sources under ECO_SRC. The changed partition is synthesized from that
# copy, and its changed cones are taken onto release 1.2's routed partition
# (flow/eco_patch.tcl). The top keeps its layout and is signed off with the
# ECO'd partition's views.

ECO_PATCHES := eco/dropped_block.patch $(wildcard eco/tests.patch)
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := $(shell find rtl tb designs constraints tests/monitors -type f) design.json
ECO_CHANNEL := $(ECO_BUILD)/dlenc_channel
ECO_TOP := $(ECO_BUILD)/quince_dlenc
ECO_CHANNEL_VIEWS := $(abspath $(ECO_CHANNEL))/views

# the patched copy, and design files that name its RTL and bench
$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py)
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --design designs/dlenc_channel.json \
	    --out $(ECO_BUILD)/designs/dlenc_channel.json
	$(PYTHON) scripts/eco_design.py --source $(ECO_SRC) --design design.json \
	    --out $(ECO_BUILD)/design.json
	touch $@

.PHONY: eco-src
eco-src: $(ECO_BUILD)/src.done

# synthesis of the patched partition
$(ECO_CHANNEL)/synth.sha: $(ECO_BUILD)/src.done FORCE
	$(call stamp,$(addprefix $(ECO_SRC)/,$(call rtl_files,dlenc_channel)) $(ECO_SRC)/designs/dlenc_channel.json \
	    $(SYNTH_SCRIPT) $(call level_constraints,dlenc_channel))
$(ECO_CHANNEL)/synth.v: $(ECO_CHANNEL)/synth.sha
	@mkdir -p $(@D)
	cd $(ECO_SRC) && PLATFORM_DIR=$(PLATFORM_DIR) NUM_THREADS=$(NUM_THREADS) \
	    $(SYNTH_TOOL) $(abspath $(SYNTH_SCRIPT)) dlenc_channel $(abspath $(ECO_CHANNEL)) \
	    > $(abspath $(ECO_CHANNEL))/synth.log 2>&1 || { tail -20 $(ECO_CHANNEL)/synth.log; exit 1; }

# the changed cones against release 1.2's synthesized partition
ECO_LIBERTY := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_TT_nldm_211120.lib.gz INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
    OA_$(vt)VT_TT_nldm_211120.lib.gz SEQ_$(vt)VT_TT_nldm_220123.lib SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz,\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
$(ECO_CHANNEL)/cones.tsv: $(ECO_CHANNEL)/synth.v $(BUILD)/dlenc_channel/synth.v $(BUILD)/dlenc_channel/final.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(BUILD)/dlenc_channel/synth.v --new $(ECO_CHANNEL)/synth.v \
	    --hold scan_en --hold test_mode --skip-port scan_out $(ECO_CONES_ARGS) \
	    --layout $(BUILD)/dlenc_channel/final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --edits $@ --report $(ECO_CHANNEL)/cones.rpt

# the patch on release 1.2's routed partition, then its final views
$(ECO_CHANNEL)/5_5_eco_patch.sha: $(BUILD)/dlenc_channel/5_4_vt_swap.odb $(ECO_CHANNEL)/cones.tsv FORCE
	$(call stamp,flow/eco_patch.tcl $(LAYOUT_COMMON) flow/settings_dlenc_channel.tcl \
	    $(call level_constraints,dlenc_channel) $(BUILD)/dlenc_channel/5_4_vt_swap.odb $(ECO_CHANNEL)/cones.tsv)
$(ECO_CHANNEL)/5_5_eco_patch.odb: $(ECO_CHANNEL)/5_5_eco_patch.sha
	LEVEL=dlenc_channel BUILD_DIR=$(ECO_CHANNEL) START=$(abspath $(BUILD))/dlenc_channel/5_4_vt_swap.odb \
	    EDITS=$(ECO_CHANNEL)/cones.tsv $(LAYOUT) flow/eco_patch.tcl > $(ECO_CHANNEL)/5_5_eco_patch.log 2>&1 \
	    || { tail -30 $(ECO_CHANNEL)/5_5_eco_patch.log; exit 1; }
$(ECO_CHANNEL)/final.sha: $(ECO_CHANNEL)/5_5_eco_patch.odb FORCE
	$(call stamp,flow/final.tcl flow/clock_common.tcl $(LAYOUT_COMMON) flow/settings_dlenc_channel.tcl \
	    $(call level_constraints,dlenc_channel) $(ECO_CHANNEL)/5_5_eco_patch.odb)
$(ECO_CHANNEL)/final.odb: $(ECO_CHANNEL)/final.sha
	LEVEL=dlenc_channel BUILD_DIR=$(ECO_CHANNEL) INPUT=5_5_eco_patch $(LAYOUT) flow/final.tcl \
	    > $(ECO_CHANNEL)/final.log 2>&1 || { tail -30 $(ECO_CHANNEL)/final.log; exit 1; }
$(ECO_CHANNEL)/final.def $(ECO_CHANNEL)/final.v $(ECO_CHANNEL)/final.spef: $(ECO_CHANNEL)/final.odb
$(ECO_CHANNEL)/final.gds: $(ECO_CHANNEL)/final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_CHANNEL)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) \
	    --empty 'fakeram*' --out $@ > $(ECO_CHANNEL)/gds.log 2>&1 || { tail -20 $(ECO_CHANNEL)/gds.log; exit 1; }

# the ECO'd partition's views, each corner in a session of its own
ECO_VIEW_FILES := $(addprefix $(ECO_CHANNEL_VIEWS)/dlenc_channel,.lef _slow.lib _typical.lib _fast.lib .v .spef .gds .clocks.rpt)
$(ECO_CHANNEL)/views.sha: $(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final.gds FORCE
	$(call stamp,flow/views.tcl $(LAYOUT_COMMON) flow/settings_dlenc_channel.tcl $(call level_constraints,dlenc_channel) \
	    $(ECO_CHANNEL)/final.odb $(ECO_CHANNEL)/final.spef $(ECO_CHANNEL)/final.gds)
$(ECO_CHANNEL_VIEWS)/dlenc_channel.lef: $(ECO_CHANNEL)/views.sha
	@mkdir -p $(@D)
	for view in lef slow typical fast; do \
	    VIEW=$$view LEVEL=dlenc_channel BUILD_DIR=$(ECO_CHANNEL) VIEWS_DIR=$(ECO_CHANNEL_VIEWS) $(LAYOUT) flow/views.tcl \
	        > $(ECO_CHANNEL)/views_$$view.log 2>&1 || { tail -30 $(ECO_CHANNEL)/views_$$view.log; exit 1; }; \
	done
	cp $(ECO_CHANNEL)/final.v $(ECO_CHANNEL_VIEWS)/dlenc_channel.v
	cp $(ECO_CHANNEL)/final.spef $(ECO_CHANNEL_VIEWS)/dlenc_channel.spef
	cp $(ECO_CHANNEL)/final.gds $(ECO_CHANNEL_VIEWS)/dlenc_channel.gds
	cp $(ECO_CHANNEL)/6_final.clocks.rpt $(ECO_CHANNEL_VIEWS)/dlenc_channel.clocks.rpt
$(filter-out %.lef,$(ECO_VIEW_FILES)): $(ECO_CHANNEL_VIEWS)/dlenc_channel.lef

# The top's layout is release 1.2's: its DEF is copied as it stands, and its
# GDS is streamed again with the ECO'd partition's.
$(ECO_TOP)/final.def: $(BUILD)/quince_dlenc/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/quince_dlenc/final.def $@

$(ECO_TOP)/final.gds: $(BUILD)/quince_dlenc/final.odb $(ECO_VIEW_FILES) flow/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/merge_gds.py --def $(BUILD)/quince_dlenc/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(PLATFORM_LEFS) $(ECO_CHANNEL_VIEWS)/dlenc_channel.lef) \
	    $(addprefix --gds ,$(PLATFORM_GDS) $(ECO_CHANNEL_VIEWS)/dlenc_channel.gds) \
	    --empty 'fakeram*' --out $@ > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; exit 1; }

.PHONY: eco-dlenc_channel eco-quince_dlenc eco
eco-dlenc_channel: $(ECO_CHANNEL)/final.gds $(ECO_VIEW_FILES)
eco-quince_dlenc: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds
eco: eco-dlenc_channel eco-quince_dlenc

# The partition ECO's frozen table is committed; this writes it anew from the
# ECO stage's list of changes, and check-eco-frozen fails where the two differ.
.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_CHANNEL)/5_5_eco_patch.odb
	$(PYTHON) scripts/eco_frozen.py --changes $(ECO_CHANNEL)/5_5_eco_patch.changes --out signoff/dlenc_channel_eco.frozen.toml
check-eco-frozen: $(ECO_CHANNEL)/5_5_eco_patch.odb
	@$(PYTHON) scripts/eco_frozen.py --changes $(ECO_CHANNEL)/5_5_eco_patch.changes --out $(ECO_CHANNEL)/frozen.toml
	@cmp -s $(ECO_CHANNEL)/frozen.toml signoff/dlenc_channel_eco.frozen.toml \
	    && echo "PASS  the committed frozen table matches the ECO's changes" \
	    || { echo "FAIL  signoff/dlenc_channel_eco.frozen.toml differs from the ECO's changes (make eco-frozen)"; exit 1; }

# The project's own checks on release 1.3: the ECO'd partition's final
# netlist, parasitics and DEF with release 1.2's top, proved against the
# patched RTL and run with the patched bench.
ECO_SCRIPT_VARIABLES = CHANNEL_NETLIST=$(ECO_CHANNEL)/final.v TOP_NETLIST=$(BUILD)/quince_dlenc/final.v \
    TOP_DEF=$(BUILD)/quince_dlenc/final.def CHANNEL_SYNTH_NETLIST=$(ECO_CHANNEL)/synth.v CHANNEL_LEF=$(ECO_CHANNEL_VIEWS)/dlenc_channel.lef \
    EQUIV_SOURCE=$(ECO_SRC) EQUIV_CHANNEL_DESIGN=$(ECO_BUILD)/designs/dlenc_channel.json \
    EQUIV_TOP_DESIGN=$(ECO_BUILD)/design.json EDGES_DESIGN=$(ECO_BUILD)/design.json \
    EDGES_TOP_RTL=$(ECO_SRC)/rtl/quince_dlenc.sv SIGNOFF_SCRIPTS_EXTRA="$(ECO_CHECKS)"
ECO_CHECKS := check-eco-frozen test-dropped-block test-dropped-block-netlist test-symbol-latency

# The tests of release 1.3 run on the patched copy.
test-dropped-block test-symbol-latency: $(ECO_BUILD)/src.done

# the dropped-block cases on the ECO'd partition's final netlist (the seed
# bench reaches inside the partition and runs on RTL alone)
.PHONY: test-dropped-block-netlist
test-dropped-block-netlist: $(ECO_CHANNEL)/final.v
	$(MAKE) --no-print-directory test-dropped-block DROP_NETLIST=$(ECO_CHANNEL)/final.v DROP_SEEDS= \
	    DROP_DIR=$(BUILD)/dropped_block_netlist

# Release 1.3's final files of both levels, as the hand-off takes them: the
# ECO'd partition, and release 1.2's top with its GDS streamed again
ECO_RELEASE := $(ECO_BUILD)/release
.PHONY: eco-release handoff-eco
eco-release: eco
	rm -rf $(ECO_RELEASE) && mkdir -p $(ECO_RELEASE)/dlenc_channel $(ECO_RELEASE)/quince_dlenc
	for suffix in .odb .def .v _pg.v .spef .gds; do \
	    ln -s $(abspath $(ECO_CHANNEL))/final$$suffix $(ECO_RELEASE)/dlenc_channel/final$$suffix; \
	done
	for suffix in .odb .def .v _pg.v .spef; do \
	    ln -s $(abspath $(BUILD))/quince_dlenc/final$$suffix $(ECO_RELEASE)/quince_dlenc/final$$suffix; \
	done
	ln -s $(abspath $(ECO_TOP))/final.gds $(ECO_RELEASE)/quince_dlenc/final.gds
handoff-eco: eco-release
	$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO_RELEASE) CHANNEL_VIEWS=$(ECO_CHANNEL_VIEWS)

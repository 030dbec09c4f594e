# Release 1.3: release 1.2's routed partition with the dropped-block fix
# taken on by a functional ECO (flow/eco_patch.tcl). The RTL and bench are
# the patched copy that make writes under the build folder; the frozen
# table and its list of changed cells are in the second file, which
# scripts/eco_frozen.py writes from the ECO's list of changes.
include = ["signoff/dlenc_channel.limits.toml", "signoff/dlenc_channel_eco.frozen.toml"]
design = "$build/eco/designs/dlenc_channel.json"

# the layout's build folder; make signoff passes its own
[vars]
build = "build"

[files]
synth = "$build/eco/dlenc_channel/synth.v"
def = "$build/eco/dlenc_channel/final.def"
gds = "$build/eco/dlenc_channel/final.gds"

# functional mode: divided clocks from the root dividers
[[mode]]
name = "func"
sdc = ["constraints/dlenc_channel_func.sdc"]

# scan shift: test_mode selects clk_core for both divided clocks
[[mode]]
name = "shift"
sdc = ["constraints/dlenc_channel_shift.sdc"]

# port budgets
# Each port leaves at least half of its clock's period to the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports with outputs tied low"

# the ECO's own targets: no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

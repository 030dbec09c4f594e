include = "signoff/dlenc_channel.limits.toml"
design = "designs/dlenc_channel.json"

[files]
synth = "build/dlenc_channel/synth/netlist.v"
def = "build/dlenc_channel/final/final.def"
gds = "build/dlenc_channel/final/final.gds"

# functional mode: divided clocks from the root dividers
[[mode]]
name = "func"
sdc = ["constraints/dlenc_channel_func.sdc"]

# scan shift: test_mode selects clk_core for both divided clocks
[[mode]]
name = "shift"
sdc = ["constraints/dlenc_channel_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports with outputs tied low"

include = "signoff/quince_dlenc.limits.toml"
design = "design.json"

[vars]
channel_views = "build/dlenc_channel/views"

[files]
synth = "build/quince_dlenc/synth/netlist.v"
def = "build/quince_dlenc/final/final.def"
gds = "build/quince_dlenc/final/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/quince_dlenc_func.sdc"]

# scan shift at 200 MHz on every clock port
[[mode]]
name = "shift"
sdc = ["constraints/quince_dlenc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the hardened partition, by the views of its placed database
[[macro]]
name = "dlenc_channel"
lef = "$channel_views/dlenc_channel.lef"
lib = "$channel_views/dlenc_channel.lib"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan; the RTL declares the ports with outputs tied low"

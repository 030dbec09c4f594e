# dlenc_channel views for the top: abstract LEF and a timing model
source [file dirname [info script]]/common.tcl
load_stage 3_4_detail_place

set views $::env(CHANNEL_VIEWS)
file mkdir $views
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $views/dlenc_channel.lef
write_timing_model $views/dlenc_channel.lib

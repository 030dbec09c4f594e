# Detailed placement, and the placed views for the early sign-off
source [file dirname [info script]]/common.tcl
load_stage 3_3_repair

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_4_detail_place
save_stage 3_4_detail_place
write_def $build/placed.def
write_verilog $build/placed.v

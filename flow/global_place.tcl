# Global placement, timing-driven
source [file dirname [info script]]/common.tcl
load_stage 2_5_pins

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place

# Wire parasitics of a placed level, estimated from the placement, as a SPEF
# for the flat checks until routing gives extracted ones
source [file dirname [info script]]/../flow/common.tcl
load_stage 3_4_detail_place

estimate_parasitics -placement -spef_file $build/placed.spef

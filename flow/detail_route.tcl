# Detailed routing, antenna check, filler cells
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route 1 {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# The kit's technology file has no antenna rules; the check is run so that
# a rule added later is seen.
set violations [check_antennas -report_file $build/5_2_antennas.rpt]
if {$violations > 0} {
    repair_antennas
    detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $build/5_2_antennas.rpt
}

# filler cells in every free site, then every supply pin on its net
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_2_detail_route

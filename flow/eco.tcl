# Timing repair on the routed layout, against its extracted wires
# The tree stage and global routing repair on estimated wires. After
# extraction the top's ingress entries came out 20 ps short of hold at the
# slow corner (run T10), so the last misses are repaired here and only the
# nets that change are routed again.
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
load_stage 5_2_detail_route 1 {slow fast}
set block [ord::get_db_block]

# parasitics of the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_before.spef
}
report_stage 5_3_eco_before

# cells, places and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set eco_hold_margin 5
repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin
detailed_placement

# Nets of new, resized or moved cells lose their wires, so that the
# router connects them again; every other wire stays.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched nets removed for rerouting"
global_route -end_incremental
detailed_route -output_drc $build/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1

# filler cells again, then every supply pin on its net
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 5_3_eco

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
# slew, on the extracted wires
# Global routing's repair leaves a few nets over the slew limit, most of
# them driven by cells that timing repair sized down, and the timer gives no
# slew to the nets that case analysis holds (held_ports, freed here). The
# driver of each pin over a limit less the margin takes the next size of
# its cell, a round at a time. New buffers would have no extracted wire, so
# only sizes change.
set slew_margin 0.9
set slew_limit 320
proc next_size {master} {
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_.*)$} $master -> stem drive fast tail]} { return "" }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells -quiet "*/${stem}*${tail}"] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $stem](\\d+)f?[string map {. \\.} $tail]\$" $name -> other]} continue
        if {$other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}
proc slew_drivers {report} {
    report_check_types -max_slew -violators -no_line_splits > $report
    set drivers [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "eco: no single pin $name from the slew report" }
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        }
        if {[llength $driver] == 1} { dict set drivers [get_full_name [get_cells -of_objects $driver]] 1 }
    }
    close $file
    dict keys $drivers
}
# The cells' limit at the slow corner is 320 ps. The limit less the margin
# stands for this repair alone.
set_max_transition [expr {$slew_margin * $slew_limit}] [current_design]
if {[info exists held_ports]} { unset_case_analysis [get_ports $held_ports] }
for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    set drivers [slew_drivers $build/5_3_eco_slew_$round.rpt]
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {/ \\/} $name]] }
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        replace_cell [$inst getName] $larger
        incr resized
    }
    puts "eco: slew round $round, [llength $drivers] drivers over [expr {round($slew_margin * 100)}]% of a limit, $resized resized"
    if {$resized == 0} break
}
if {[info exists held_ports]} { set_case_analysis 0 [get_ports $held_ports] }
set_max_transition $slew_limit [current_design]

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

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

# clock balance on the extracted wires
# The tree stage balances on estimated wires. After routing, the top's
# ungated clk_core registers and its gated ones came out 24 and 27 ps later
# than the partitions' registers that they feed (run S10), and set the
# clk_core insertion. Each branch's delay cells take the faster or the
# slower flavour of their footprint, a cell at a time, until the branch's
# mean arrival at the slow corner is nearest the partitions' registers. A
# swap keeps the cell's outline and pins, so no wire changes.
if {[info exists balanced_branches]} {
    source [file dirname [info script]]/clock_common.tcl
    set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == dlenc_channel"] -filter "name == clk_core"]
    if {[llength $partition_pins] != 4} { error "eco: found [llength $partition_pins] partition clock pins" }
    set partition_latency [partition_mean_latency $::env(CHANNEL_VIEWS)/dlenc_channel.clocks.rpt]

    # partition pin drivers
    # Each column of partition pins hangs on one delay cell halfway between
    # them, which drives some 60 um of wire either way and sets the
    # partitions' insertion. The driver steps up a size at a time until its
    # partitions' registers reach partition_register_target, and the top's
    # core branches below then follow them down. A new size changes the
    # outline, so the driver's nets are routed again.
    set sized_drivers {}
    set column_drivers [dict create]
    foreach pin $partition_pins {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {[llength $driver] != 1 || ![string match clock_delay* [get_full_name $driver]]} {
            error "eco: [get_full_name $pin] is not driven by a single delay cell"
        }
        dict lappend column_drivers [get_full_name $driver] $pin
    }
    dict for {name pins} $column_drivers {
        set inst [[ord::get_db_block] findInst $name]
        set start [expr {[sample_mean clk_core $pins] + $partition_latency}]
        set now $start
        foreach master $partition_driver_sizes {
            if {$now <= $partition_register_target} break
            $inst setDoNotTouch 0
            if {![$inst swapMaster [[ord::get_db] findMaster $master]]} { error "eco: $name does not take $master" }
            $inst setDoNotTouch 1
            set now [expr {[sample_mean clk_core $pins] + $partition_latency}]
        }
        # A larger driver can overlap a tap cell, so it is legalized with
        # the repair below and held in place again after it.
        if {[[$inst getMaster] getName] ne $clock_delay_cell} {
            lappend sized_drivers $name
            $inst setPlacementStatus PLACED
        }
        puts [format "eco: partitions behind %s from %.1f to %.1f ps as %s, target %.1f" \
            $name $start $now [[$inst getMaster] getName] $partition_register_target]
    }

    set partition_target [expr {[sample_mean clk_core $partition_pins] + $partition_latency}]
    set flavours {R L SL}
    proc delay_chain {branch_pattern} {
        set block [ord::get_db_block]
        set ends {}
        foreach inst [$block getInsts] {
            if {[regexp $branch_pattern [$inst getName]]} { lappend ends $inst }
        }
        if {[llength $ends] != 1} { error "eco: $branch_pattern matches [llength $ends] branch buffers" }
        set chain {}
        set net [[[lindex $ends 0] findITerm A] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match clock_delay* [$driver getName]]} break
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        return $chain
    }
    proc flavour_step {inst step} {
        global flavours
        if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} { return 0 }
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} { return 0 }
        # The tree stage keeps its cells from repair; the swap alone may pass.
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $stem[lindex $flavours $index]]
        $inst setDoNotTouch 1
        return 1
    }
    foreach {clock branch_pattern} $balanced_branches {
        set chain [delay_chain $branch_pattern]
        set registers [dict keys [clock_arrivals $clock slow]]
        set start [sample_mean $clock $registers]
        set error [expr {$start - $partition_target}]
        set step [expr {$error > 0 ? 1 : -1}]
        set swaps {}
        while {abs($error) > $clock_balance_tolerance} {
            set swapped ""
            foreach inst $chain {
                if {[flavour_step $inst $step]} {
                    set swapped $inst
                    break
                }
            }
            if {$swapped eq ""} break
            set now [expr {[sample_mean $clock $registers] - $partition_target}]
            if {$now * $error <= 0 && abs($now) > abs($error)} {
                flavour_step $swapped [expr {-$step}]
                break
            }
            lappend swaps [$swapped getName]
            set error $now
            if {$now * $step <= 0} break
        }
        puts [format "eco: %s branch from %.1f to %.1f ps against the partitions' registers at %.1f, %d of %d delay cells swapped" \
            $clock $start [expr {$partition_target + $error}] $partition_target [llength $swaps] [llength $chain]]
    }
}

# cells, places and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
if {[info exists sized_drivers]} {
    foreach name $sized_drivers { dict unset before $name }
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
# its cell, a round at a time.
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
# Drivers of the pins over the limit, each with those of its loads that
# are over it
proc slew_drivers {report} {
    report_check_types -max_slew -violators -no_line_splits > $report
    set drivers [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { error "eco: no single pin $name from the slew report" }
        if {[get_property $pin direction] eq "output"} {
            dict lappend drivers [get_full_name [get_cells -of_objects $pin]]
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] == 1} { dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin }
    }
    close $file
    return $drivers
}
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {/ \\/} $name]] }
    return $inst
}
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
# The cells' limit at the slow corner is 320 ps. The limit less the margin
# stands for this repair alone.
set_max_transition [expr {$slew_margin * $slew_limit}] [current_design]
if {[info exists held_ports]} { unset_case_analysis [get_ports $held_ports] }
# A driver that has no larger size gets a buffer halfway to each load
# over the limit.
set slew_buffer BUFx4_ASAP7_75t_R
for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    set buffered 0
    set drivers [slew_drivers $build/5_3_eco_slew_$round.rpt]
    dict for {name loads} $drivers {
        set inst [find_inst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger ne ""} {
            replace_cell [$inst getName] $larger
            incr resized
            continue
        }
        lassign [inst_center $inst] driver_x driver_y
        foreach load $loads {
            lassign [inst_center [find_inst [get_full_name [get_cells -of_objects $load]]]] load_x load_y
            set middle [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
            insert_buffer -buffer_cell $slew_buffer -load_pins [list $load] -location $middle \
                -buffer_name eco_slew -net_name eco_slew_net
            incr buffered
        }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers over [expr {round($slew_margin * 100)}]% of a limit, $resized resized, $buffered buffers"
    if {$resized + $buffered == 0} break
}
if {[info exists held_ports]} { set_case_analysis 0 [get_ports $held_ports] }
set_max_transition $slew_limit [current_design]

set eco_hold_margin 5
# Setup is repaired up to a margin, not only where it misses: the egress
# read paths to their ports (528 ps from the entry register) come out of
# routing with whatever the placement left them, 22.5 ps in one layout
# against 48.6 ps in another, and otherwise set the slow corner's worst.
set eco_setup_margin 40
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement
if {[info exists sized_drivers]} {
    foreach name $sized_drivers { [$block findInst $name] setPlacementStatus FIRM }
}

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

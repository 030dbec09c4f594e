# Functional ECO on a routed, Vt-swapped layout
# The changed cones (scripts/eco_cones.py, from the old and the new
# synthesized netlist) are built into the database, the logic that no
# longer drives anything is removed, and only the new cells are placed.
# Release 1.2 has no spare cells, so the patch cannot be metal-only.
# Every other cell keeps its place, and only the nets whose pins changed
# are routed again.
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(START)
read_timing
set block [ord::get_db_block]
set db [ord::get_db]

proc escaped {name} { string map {/ \\/ [ \\[ ] \\]} $name }
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list [escaped $name] $name [string map {/ \\/} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco_patch: no instance $name"
}
proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list [escaped $name] $name [string map {/ \\/} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "eco_patch: no net $name"
}
proc find_iterm {inst pin index} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm "$pin\[$index\]"] }
    if {$iterm eq "NULL"} { error "eco_patch: [$inst getName] has no pin $pin" }
    return $iterm
}

# cells, places and masters of the start
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc dead_cells {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {$outputs && !$loaded} { lappend dead $inst }
    }
    return $dead
}
set dead_at_start [lmap inst [dead_cells] { $inst getName }]

puts "eco_patch: [llength $dead_at_start] cells drive nothing at the start"

# parasitics of the start
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_5_eco_patch_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_5_eco_patch_before.spef
}
report_stage 5_5_eco_patch_before
set start_slack [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    dict set start_slack [get_full_name $pin] [get_property $pin slack_max]
}

# edits
set new_nets [dict create]
set new_cells {}
set touched_nets [dict create]
set tie_count 0
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}
# A start net feeds the new logic through a buffer of its own, placed at the
# net's driver, so that the start paths through it keep their load: new
# gates on a flop's output and on a reused net, placed by their other
# connections, cost start paths 50 and 45 ps in trials.
proc isolated {reference net} {
    global block db new_cells isolated
    if {![dict exists $isolated $reference]} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_isolate_[incr ::net_count]"]
        lappend new_cells $buffer
        set isolated_net [odb::dbNet_create $block "eco_isolated_$::net_count"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $isolated_net
        lappend ::loaded_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $buffer setLocation {*}[[$iterm getInst] getLocation]
                $buffer setPlacementStatus PLACED
                dict set ::at_driver [$buffer getName] 1
            }
        }
        dict set isolated $reference $isolated_net
    }
    return [dict get $isolated $reference]
}
proc resolve {reference} {
    global new_nets block db new_cells tie_count
    set kind [lindex [split $reference :] 0]
    set rest [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            if {![dict exists $new_nets $rest]} { dict set new_nets $rest [odb::dbNet_create $block $rest] }
            return [dict get $new_nets $rest]
        }
        net { return [isolated $reference [find_net $rest]] }
        pin {
            regexp {^(.*):([^:]+):(\d+)$} $rest -> name pin index
            set iterm [find_iterm [find_inst $name] $pin $index]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_output_[incr ::net_count]"]
                $iterm connect $net
                return $net
            }
            return [isolated $reference $net]
        }
        pinnet {
            # the net that drives a point's input now, ahead of its new gate
            regexp {^(.*):([^:]+):(\d+)$} $rest -> name pin index
            set net [[find_iterm [find_inst $name] $pin $index] getNet]
            if {$net eq "NULL"} { error "eco_patch: $name/$pin has no net" }
            lappend ::loaded_nets [$net getName]
            return $net
        }
        port {
            set bterm [$block findBTerm $rest]
            if {$bterm eq "NULL"} { error "eco_patch: no port $rest" }
            set net [$bterm getNet]
            # past the port's input buffer, where there is one
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                foreach iterm [[[lindex $loads 0] getInst] getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
        tie {
            set master [$db findMaster [expr {$rest ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set name "eco_tie_[incr tie_count]"
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            set net [odb::dbNet_create $block "${name}_net"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            return $net
        }
    }
    error "eco_patch: unknown reference $reference"
}
set net_count 0
set isolated [dict create]
set at_driver [dict create]
set loaded_nets {}
set sinks 0
set removed_registers {}
set channel [open $::env(EDITS)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        register {
            lassign $fields - name master_name clock_from
            # named as the database names the flat registers, with the
            # hierarchy divider and the brackets escaped
            set inst [odb::dbInst_create $block [$db findMaster $master_name] [escaped $name]]
            lappend new_cells $inst
            set clock [[find_iterm [find_inst $clock_from] CLK 0] getNet]
            [$inst findITerm CLK] connect $clock
            touch $clock
        }
        connect {
            lassign $fields - name pin reference
            set net [resolve $reference]
            [find_iterm [find_inst $name] $pin 0] connect $net
            touch $net
        }
        sink {
            lassign $fields - name pin reference
            set iterm [find_iterm [find_inst $name] $pin 0]
            touch [$iterm getNet]
            $iterm disconnect
            set net [resolve $reference]
            $iterm connect $net
            touch $net
            incr sinks
        }
        remove {
            set inst [find_inst [lindex $fields 1]]
            foreach iterm [$inst getITerms] { touch [$iterm getNet] }
            lappend removed_registers [$inst getName]
            odb::dbInst_destroy $inst
        }
        default { error "eco_patch: unparsed edit: $line" }
    }
}
puts "eco_patch: [llength $new_cells] cells added, $sinks pins connected to new logic, [llength $removed_registers] registers removed"

# logic that drives nothing any more, over and over
set removed_cells {}
while 1 {
    set dead {}
    foreach inst [dead_cells] {
        if {[$inst getName] ni $dead_at_start && $inst ni $new_cells} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
        lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
}
set empty_nets 0
dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "eco_patch: [llength $removed_cells] cells removed that drove nothing, $empty_nets empty nets removed"

# places of the new cells
# Each new cell starts at the mean place of the cells it connects to, the
# placed ones first, then in rounds the new cells among them; the detailed
# placer then takes them to free sites with every start cell held.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed $at_driver
for {set round 0} {$round < 10} {incr round} {
    set progress 0
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
                lassign [center $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr progress
    }
    if {!$progress} break
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco_patch: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# Each pass takes the fill out, places and repairs, routes the touched nets
# and puts the fill back. A second pass repairs again on the extracted
# wires where the first left an endpoint behind the patch short of
# eco_slack_goal: repair on the placed estimate left start paths that took
# new loads 40 ps short in a trial.
set eco_setup_margins {40 50}
set eco_slack_goal 55
set start_fills {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend start_fills [$inst getName] }
}
set fills_removed {}
set rerouted_total 0
set first_touched [dict keys $touched_nets]
for {set pass 1} {$pass <= 2} {incr pass} {
    set touched_nets [dict create]
    if {$pass == 1} {
        foreach name $first_touched { dict set touched_nets $name 1 }
    }
    # Fill is taken out for the placer and put back after routing wherever no
    # new or resized cell took its sites.
    set fills {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental

    # Start cells are held while the detailed placer runs, so that only new
    # cells move; a start cell that repair sized up has been fitted in place.
    proc place_new {} {
        global before
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
            # repair can shift a cell that it sizes; it goes back to its place
            set location [lindex [dict get $before $name] 0]
            if {$location ne [$inst getLocation]} { $inst setLocation {*}$location }
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }
    }
    place_new

    # The new cones come without the buffering that repair gave the start: a
    # select drives dozens of register inputs from one gate. Slew, load and
    # timing are repaired on them as in the stages before, with the same
    # margins as the routed layout's repair.
    # Repair first sizes the new cells and buffers nets with every start cell
    # held. Start cells then may take the low-Vt flavour of their own
    # outline, which moves nothing, and the new cells are repaired again,
    # these alone with super-low-Vt cells too: the Vt swap has taken those
    # out where slack allows, and start cells took 32 of them in a trial.
    # The setup margin covers the routed wires. The hold margin keeps new
    # paths 6 ps clear, since the partition's hold at the fast corner is
    # about 10 ps.
    set eco_setup_margin [lindex $eco_setup_margins [expr {$pass - 1}]]
    set eco_hold_margin 6
    set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
    # Repair sees only the endpoints that the patch can slow: those behind a
    # new cell or behind a start net that took new loads. Every other endpoint
    # is left out while it runs, so that repair spends no cell on a start path
    # that the patch does not reach.
    proc eco_endpoints {} {
        global new_cells loaded_nets
        set from {}
        foreach inst $new_cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend from [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        foreach name [lsort -unique $loaded_nets] {
            set net [get_nets -quiet $name]
            if {[llength $net] == 1} { lappend from {*}[get_pins -quiet -of_objects $net -filter "direction == output"] }
        }
        return [get_fanout -flat -endpoints_only -from $from]
    }
    proc other_endpoints {} {
        set ends {}
        foreach pin [eco_endpoints] { dict set ends [get_full_name $pin] 1 }
        set others {}
        foreach pin [concat [all_registers -data_pins] [all_outputs]] {
            if {![dict exists $ends [get_full_name $pin]]} { lappend others $pin }
        }
        puts "eco_patch: repair sees [dict size $ends] endpoints, [llength $others] are left out"
        return $others
    }

    proc hold_start_cells {} {
        global new_cells held_start
        set held_start {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            lappend held_start $inst
        }
    }
    proc free_start_cells {} {
        global held_start
        foreach inst $held_start { $inst setDoNotTouch 0 }
    }

    set others [other_endpoints]
    set_false_path -to $others
    hold_start_cells
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    for {set round 1} {$round <= 2} {incr round} {
        free_start_cells
        repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
        hold_start_cells
        unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
        set_dont_use $dont_use
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
        set_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
    free_start_cells
    unset_dont_use [get_lib_cells {*_ASAP7_75t_SL}]
    set_dont_use $dont_use
    unset_path_exceptions -to $others
    place_new
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend new_cells $inst }
    }
    set resized_nets 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] location master
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }

    # Wires of every net whose pins changed are removed, so that the router
    # connects them again; every other wire stays.
    set rerouted 0
    dict for {name -} $touched_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    puts "eco_patch: pass $pass, $rerouted nets to route again"
    incr rerouted_total $rerouted
    global_route -end_incremental
    detailed_route -output_drc $build/5_5_route_drc_$pass.rpt -droute_end_iter 64 -verbose 1

    set changed_rows [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] location master
            if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
        }
        set box [$inst getBBox]
        dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach fill $fills {
        lassign $fill name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $changed_rows $y]} {
            foreach span [dict get $changed_rows $y] {
                lassign $span low high
                if {$low < $right && $high > $x} { set clear 0; break }
            }
        }
        if {!$clear} {
            if {[lsearch -exact $start_fills $name] >= 0} { lappend fills_removed $name }
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "eco_patch: pass $pass, [llength $fills] fill cells taken out, [llength $fills_removed] start fill cells under new or resized cells"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # timing on the new wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_5_eco_patch.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/5_5_eco_patch.spef
    }
    # An endpoint behind the patch is short where it ends below the goal and
    # below its slack at the start.
    set short 1e30
    set short_pin ""
    foreach pin [eco_endpoints] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ![string is double $slack]} continue
        set goal $eco_slack_goal
        set name [get_full_name $pin]
        if {[dict exists $start_slack $name] && [string is double [dict get $start_slack $name]]} {
            set goal [expr {min($goal, [dict get $start_slack $name])}]
        }
        if {$slack - $goal < $short} {
            set short [expr {$slack - $goal}]
            set short_pin "$name at [format %.1f $slack] ps"
        }
    }
    puts [format "eco_patch: pass %d, endpoints behind the patch within %.1f ps of their goal, worst %s" $pass $short $short_pin]
    if {$short >= 0} break
}
puts "eco_patch: $rerouted_total nets routed again in all"
report_stage 5_5_eco_patch_routed

# Vt of the new cells, by the rules of the Vt swap stage (flow/vt_swap.tcl):
# a new cell moves up one flavour while the paths through it keep
# vt_slack_floor of setup slack, and its own and its drivers' slacks do
# not fall below the floors.
proc pin_slack {cell property} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin $property]
        if {$slack ne "" && [string is double $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc around {cell} {
    set cells [list $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend cells [get_cells -of_objects $driver]
        }
    }
    set setup 1e30
    set hold 1e30
    foreach item $cells {
        set setup [expr {min($setup, [pin_slack $item slack_max])}]
        set hold [expr {min($hold, [pin_slack $item slack_min])}]
    }
    return [list $setup $hold]
}
set vt_swapped 0
foreach {from to} {SL L L R} {
    foreach inst $new_cells {
        if {[catch {$inst getMaster} master]} continue
        set master_name [$master getName]
        if {![regexp "^(.*_ASAP7_75t_)$from\$" $master_name -> stem]} continue
        set higher [$db findMaster $stem$to]
        if {$higher eq "NULL"} continue
        set cell [get_cells [$inst getName]]
        if {[pin_slack $cell slack_max] < $vt_slack_floor + $vt_first_margin} continue
        lassign [around $cell] setup_before hold_before
        $inst swapMaster $higher
        lassign [around $cell] setup hold
        if {[pin_slack $cell slack_max] < $vt_slack_floor
            || ($setup < $vt_slack_floor && $setup < $setup_before)
            || ($hold < $vt_hold_floor && $hold < $hold_before)} {
            $inst swapMaster $master
        } else {
            incr vt_swapped
        }
    }
}
puts "eco_patch: $vt_swapped swaps to a higher Vt among the new cells"
report_stage 5_5_eco_patch

# what changed, for the record and the frozen check's list
set report [open $build/5_5_eco_patch.changes w]
foreach inst $new_cells { puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach name $removed_registers { puts $report "removed\t$name\tregister" }
foreach item $removed_cells { puts $report "removed\t[lindex $item 0]\tdead [lindex $item 1]" }
foreach name $fills_removed { puts $report "removed\t$name\tfill" }
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] location master
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    if {$location ne [$inst getLocation]} { puts $report "moved\t$name\t$master"; incr moved }
    if {$master ne [[$inst getMaster] getName]} { puts $report "resized\t$name\t$master [[$inst getMaster] getName]" }
}
close $report
puts "eco_patch: $moved start cells moved"
save_stage 5_5_eco_patch

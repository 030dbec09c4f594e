# Clock tree procedures shared by the levels

# The clock net on the one clock pin that a pattern matches
proc root_net {pattern} {
    set pins {}
    foreach pin [get_pins $pattern] {
        if {[sta::is_clock $pin]} { lappend pins $pin }
    }
    if {[llength $pins] != 1} { error "$pattern matches [llength $pins] clock pins" }
    get_nets -of_objects $pins
}

# The clock root's cells: the root gate, the divider flops, their buffers
# and muxes, and the inverter that synthesis put between each divider flop
# and its buffer
proc clock_root_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match u_clock_root/* [string map {\\ {}} [$inst getName]]]} { lappend cells $inst }
    }
    if {[llength $cells] < 7} { error "found only [llength $cells] clock root cells" }
    foreach buffer {u_div2_buf u_div4_buf} {
        set net [[[$block findInst "u_clock_root\\/$buffer\\/u_buf"] findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getInst] ni $cells} { lappend cells [$iterm getInst] }
        }
    }
    return $cells
}

# Moves the clock root's cells to one place, and gives the root gate and the
# divided clocks' path faster cells of the same function, as no repair sizes
# a clock path
proc place_clock_root {cells x y} {
    global divider_flop_cell divider_inverter_cell divider_mux_cell
    foreach inst $cells {
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus PLACED
        set master [[$inst getMaster] getName]
        set faster ""
        if {[regexp {^DFFHQNx\d_} $master]} { set faster $divider_flop_cell }
        if {[regexp {^OA222x2_} $master]} { set faster $divider_mux_cell }
        if {[regexp {^INVx\d+_} $master]} { set faster $divider_inverter_cell }
        if {[regexp {^(BUFx4|ICGx2)_ASAP7_75t_R$} $master -> kind]} { set faster ${kind}_ASAP7_75t_SL }
        if {$faster ne ""} { $inst swapMaster [[ord::get_db] findMaster $faster] }
    }
    detailed_placement
}

# The odb pin of a timing pin
proc odb_pin {pin} {
    sta::sta_to_db_pin $pin
}

# The odb pins that a net drives
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

# The odb pins of the given instances that sit on a net, before the tree
proc pins_on_net {insts net} {
    set found {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} { lappend found $iterm }
        }
    }
    return $found
}

# The clock net of the register nearest to an instance, among the given
# register clock pins
proc nearest_leaf_net {inst pins} {
    lassign [$inst getLocation] x y
    set best {}
    foreach pin $pins {
        set register [sta::sta_to_db_inst [$pin instance]]
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $register] }
    }
    if {$best eq ""} { error "no register to hang [$inst getName] on" }
    [[lindex $best 1] findITerm CLK] getNet
}

# The net that drives a clock net's buffer, one level up the tree; the net
# itself at the root
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} { return $net }
        return [[$driver findITerm A] getNet]
    }
    return $net
}

# Hangs a macro clock pin on the tree as a leaf of its own: a buffer at the
# pin, driven from the net above the leaf of the nearest register
proc hang_macro_clock {iterm registers cell} {
    $iterm connect [parent_net [nearest_leaf_net [$iterm getInst] $registers]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set pin [get_pins [string map {\\ {}} [$iterm getName /]]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name clock_macro -net_name clock_macro
}

# Mean register clock arrival of a clock at the slow corner, in ps
proc clock_mean {clock} {
    expr {[mean_clock_arrival $clock slow]}
}

# Delay cells in front of a tree's loads until a measure of its arrival, a
# command that returns ps, reaches the target; returns the cells added
proc delay_loads {loads target measure {label ""}} {
    global clock_delay_cell clock_delay_tolerance
    set added {}
    set time [{*}$measure]
    while {$time < $target - $clock_delay_tolerance} {
        set x 0
        set y 0
        foreach pin $loads {
            lassign [[$pin getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set x [expr {$x / [llength $loads] / 1000.0}]
        set y [expr {$y / [llength $loads] / 1000.0}]
        set pins [lmap pin $loads { get_pins [string map {\\ {}} [$pin getName /]] }]
        set cell [insert_buffer -buffer_cell $clock_delay_cell -load_pins $pins -load_pins_on_diff_nets \
            -location [list $x $y] -buffer_name clock_delay -net_name clock_delay]
        lappend added $cell
        detailed_placement
        estimate_parasitics -placement
        set last $time
        set time [{*}$measure]
        if {$time <= $last} { error "a delay cell did not delay $label ($last to $time ps)" }
    }
    puts [format "clock tree: %s at %.1f ps, target %.1f, %d delay cells" $label $time $target [llength $added]]
    return $added
}

# Delay cells at the root of a clock's tree, up to a mean arrival
proc delay_tree {clock loads target} {
    delay_loads $loads $target [list clock_mean $clock] $clock
}

# Mean rise arrival of a clock at the given register clock pins, slow corner
proc sample_mean {clock pins} {
    set times {}
    foreach pin $pins {
        set time [rise_arrival $pin $clock slow]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "$clock reaches none of the sampled pins" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Rise arrival of a clock at a pin in one scene, mid between early and
# late, in ps; empty where the clock itself does not reach it
proc rise_arrival {pin clock scene} {
    set head "($clock ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

# Rise arrivals at the register clock pins that a clock itself reaches (not
# one generated from it), by pin; macros and the clock root's own flops are
# left out
proc clock_arrivals {clock scene} {
    set times [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match u_clock_root/* [get_full_name $pin]]} continue
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set time [rise_arrival $pin $clock $scene]
        if {$time ne ""} { dict set times $pin $time }
    }
    return $times
}

# Mean, least and greatest arrival and their spread, each clock and scene
proc report_clock_trees {file} {
    set report [open $file w]
    set header [format "%-16s %-6s %8s %10s %10s %10s %10s" clock corner sinks "mean (ps)" "min (ps)" "max (ps)" "skew (ps)"]
    puts $report $header
    puts $header
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            set times [dict values [clock_arrivals $clock $scene]]
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            set line [format "%-16s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $scene [llength $times] \
                $mean $least $most [expr {$most - $least}]]
            puts $report $line
            puts $line
        }
    }
    close $report
}

# Mean register latency of the clk_core family behind a partition's clock
# pin at the slow corner, weighted by sinks, from its clock report
proc partition_mean_latency {file} {
    set channel [open $file]
    set sum 0.0
    set sinks 0
    foreach line [split [read $channel] \n] {
        if {[llength $line] != 7 || [lindex $line 1] ne "slow" || ![string match clk_* [lindex $line 0]]} continue
        set sum [expr {$sum + [lindex $line 2] * [lindex $line 3]}]
        incr sinks [lindex $line 2]
    }
    close $channel
    if {!$sinks} { error "$file gives no slow-corner clock latency" }
    expr {$sum / $sinks}
}

# In shift mode test_mode selects the gated clock at each divider mux, which
# passes by the divider flop, its inverter and its buffer. The mux's gated
# inputs take delay cells up to the divided clock's arrival at its buffer, so
# the divided trees keep their place against the gated tree in both modes.
proc balance_shift_inputs {gated} {
    foreach mux {u_div2_mux u_div4_mux} buffer {u_div2_buf u_div4_buf} clock {clk_div2 clk_div4} {
        set loads {}
        foreach iterm [net_loads $gated] {
            if {[string match "u_clock_root/$mux/*" [string map {\\ {}} [[$iterm getInst] getName]]]} { lappend loads $iterm }
        }
        if {![llength $loads]} { error "no input of $mux is on the gated clock's root" }
        set pins [lmap iterm $loads { get_pins [string map {\\ {}} [$iterm getName /]] }]
        set target [rise_arrival [get_pins u_clock_root/$buffer/u_buf/Y] $clock slow]
        if {$target eq ""} { error "$clock does not reach u_clock_root/$buffer/u_buf/Y" }
        delay_loads $loads $target [list sample_mean clk_core_gated $pins] "$mux shift input"
    }
}

# Flat timing across the hierarchy, one mode and one corner a session
source [file dirname [info script]]/flat_design.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} { error "flat timing: unknown corner $corner" }

read_corner_libraries [dict get $tags $corner]
read_flat_design
read_flat_constraints $mode
write_sdc $out/constraints.sdc

# The session file is written last, so that it stands only for a whole run.
set summary [list "mode $mode" "corner $corner"]
foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF} {
    lappend summary "[string tolower $name] $::env($name)"
}
lappend summary "unannotated_drivers [unannotated_drivers]"
lappend summary "cells [llength [get_cells -hierarchical *]]"
lappend summary "clocks [llength [all_clocks]]"
lappend summary "clock_names [join [lsort [lmap clock [all_clocks] { get_name $clock }]] ,]"

# arrival at each clock port, from which its domain's insertion counts
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        set port [get_ports [get_full_name $source]]
        lappend summary "[get_full_name $port]_port [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]"
    }
}

# slack of every endpoint, by launch and capture clock and by level
# Each row: check, launch clock, capture clock, start level, end level,
# endpoints, worst slack, total negative slack (ps), ends under a max or
# min delay exception, worst start and end pin. One search a launch clock
# keeps the worst path to each endpoint for each capture clock.
set pairs [open $out/pairs.tsv w]
set worst_paths [dict create]
foreach check {max min} {
    foreach launch [all_clocks] {
        set ends [dict create]
        foreach end [find_timing_paths -path_delay $check -from $launch \
                         -group_path_count 10000000 -endpoint_path_count 8] {
            set capture [$end endpoint_clock]
            set capture [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
            set finish [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            set key [list $finish $capture]
            if {[dict exists $ends $key] && [lindex [dict get $ends $key] 0] <= $slack} continue
            set start [get_full_name [$end startpoint]]
            set start_level [expr {[get_property [$end startpoint] is_port] ? "port" : [level_of $start]}]
            set end_level [expr {[get_property [$end pin] is_port] ? "port" : [level_of $finish]}]
            dict set ends $key [list $slack $start $start_level $end_level [$end is_path_delay]]
        }

        set groups [dict create]
        dict for {key values} $ends {
            lassign $key finish capture
            lassign $values slack start start_level end_level delay_end
            set group [list $capture $start_level $end_level]
            if {![dict exists $groups $group]} {
                dict set groups $group [list 0 $slack 0.0 0 $start $finish]
            }
            lassign [dict get $groups $group] count worst total delay_ends worst_start worst_end
            incr count
            if {$slack < 0} { set total [expr {$total + $slack}] }
            incr delay_ends $delay_end
            if {$slack <= $worst} {
                set worst $slack
                set worst_start $start
                set worst_end $finish
            }
            dict set groups $group [list $count $worst $total $delay_ends $worst_start $worst_end]
        }
        dict for {group values} $groups {
            lassign $group capture start_level end_level
            lassign $values count worst total delay_ends worst_start worst_end
            set row [list $check [get_name $launch] $capture $start_level $end_level $count \
                         [format %.1f $worst] [format %.1f $total] $delay_ends $worst_start $worst_end]
            puts $pairs [join $row \t]
            dict set worst_paths [list $check [get_name $launch] $capture $start_level $end_level] \
                [list $worst_start $worst_end]
        }
    }
}
close $pairs

# worst path of every group, in full
set paths [open $out/paths.rpt w]
dict for {key ends} $worst_paths {
    lassign $key check launch capture start_level end_level
    lassign $ends start finish
    puts $paths "==== $check $launch $capture $start_level $end_level"
    if {$start_level eq "port"} {
        set from [get_ports $start]
    } else {
        set from [get_cells -of_objects [get_pins $start]]
    }
    set to [expr {$end_level eq "port" ? [get_ports $finish] : [get_pins $finish]}]
    with_output_to_variable text [list report_checks -path_delay $check -from $from -to $to \
        -format full_clock_expanded -digits 1 -no_line_splits]
    puts $paths $text
}
close $paths

# endpoints that no clock times
# Each row: pin, and "deselected" for a scan flop's data input in shift,
# which scan_en takes out of use, else "endpoint".
with_output_to_variable text [list check_setup -unconstrained_endpoints -verbose]
set lines [split [string trim $text] \n]
set listed 0
if {[llength $lines] > 0 && ![regexp {There are (\d+) unconstrained endpoints} [lindex $lines 0] -> listed]} {
    error "flat timing: check_setup says '[lindex $lines 0]'"
}
if {[llength $lines] != $listed + ($listed > 0)} {
    error "flat timing: check_setup counts $listed unconstrained endpoints and lists [expr {[llength $lines] - 1}]"
}
set file [open $out/unconstrained.tsv w]
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    set kind endpoint
    set pin [get_pins -quiet $name]
    if {$mode eq "shift" && $pin ne "" && [string match */D $name]
        && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind deselected
    }
    puts $file "$name\t$kind"
}
close $file

# the partition ports, pin by pin, on paths among the clk_core, clk_div2 and
# clk_div4 families
# Each row: copy, port pin, check, worst slack (ps) and the launch and
# capture clock of that path, or "none" and the loads that the port drives.
proc port_loads {pin} {
    if {[get_property $pin direction] eq "output"} {
        set net [get_nets -of_objects $pin]
    } else {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $pin]]]
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && [get_property $other direction] eq "input"} { incr loads }
    }
    return $loads
}

if {$mode eq "func"} {
    set core_clocks [get_clocks {clk_core* clk_div2* clk_div4*}]
    set ports [open $out/boundary.tsv w]
    foreach copy $copies {
        foreach pin [get_pins $copy/*] {
            set name [get_full_name $pin]
            if {[regexp {/(test_mode|scan_en|scan_in|scan_out|clk_core)(\[|$)} $name]} continue
            foreach check {max min} {
                set ends [find_timing_paths -from $core_clocks -through $pin -to $core_clocks -path_delay $check \
                              -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] == 0} {
                    puts $ports [join [list $copy $name $check none [port_loads $pin] -] \t]
                    continue
                }
                set end [lindex $ends 0]
                set launch [$end startpoint_clock]
                set capture [$end endpoint_clock]
                puts $ports [join [list $copy $name $check [format %.1f [expr {[$end slack] * 1e12}]] \
                    [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] \
                    [expr {$capture eq "NULL" ? "-" : [get_name $capture]}]] \t]
            }
        }
    }
    close $ports
}

# clock arrival at every register clock pin
# Each row: pin, level, clocks, late and early arrival of the rising edge
# (ps, derates included), and whether the cell is an SRAM or a divider.
set arrivals [open $out/clock_pins.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set kind register
    if {[string match fakeram* [get_property $cell ref_name]]} {
        set kind sram
    } elseif {[regexp {u_clock_root/div[24]_reg} $name]} {
        set kind divider
    } elseif {[regexp {(^|/)spare_r\d+_c\d+_} $name]} {
        set kind spare
    }
    set clocks [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
    if {$clocks eq ""} { set clocks - }
    puts $arrivals [join [list $name [level_of $name] $clocks \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind] \t]
}
close $arrivals

lappend summary complete
set session [open $out/session.txt w]
puts $session [join $summary \n]
close $session

# Timing of a final layout with and without the layout tool's coupling terms, one corner a session
source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set mode func
set out $::env(OUT_DIR)
file mkdir $out

define_corners $corner
read_libraries $corner
read_db $::env(DATABASE)
read_timing constraints/${level}_$mode.sdc
read_spef $::env(SPEF)

# The readings. "coupled" is the aim with every factor neutral but the
# coupling, so it differs from "plain" by the switching neighbours and by the
# terms that come with -coupling 2 (output edges and further holds under
# 1.2 V). "wires" leaves out those fitted terms, so it is the neighbours alone.
set readings {
    plain   {}
    coupled {set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2}
    wires   {set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
             set_signoff_parts -fitted_terms 0}
}

proc apply_reading {setting} {
    set_signoff_aim -off
    set_signoff_parts -reset
    # the layout's own setting comes back with -reset
    set_signoff_parts -noise_cures 0
    if {$setting ne ""} { eval $setting }
}

# partition instances, whose pins the link table names
set blocks [dict create]
foreach cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] eq "dlenc_channel"} { dict set blocks [get_full_name $cell] 1 }
}

# The end of a path as the link table names it: a port or a partition pin
# by its bus name, or "cell" for every other pin.
proc link_key {pin} {
    global blocks
    set name [get_full_name $pin]
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set slash [string last / $bus]
    if {$slash < 0} { return "port:$bus" }
    if {[dict exists $blocks [string range $bus 0 $slash-1]]} { return "partition:[string range $bus $slash+1 end]" }
    return cell
}

# Worst slack, failing endpoints and their sum by clock, in ps. The same
# figures by the two ends of each endpoint's worst path go to links.
proc slack_rows {reading} {
    global level corner links
    set rows {}
    foreach {check delay} {setup max hold min} {
        set worst [dict create]
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [$end target_clk]
            set name [expr {$clock eq "NULL" ? "path_delay" : [get_name $clock]}]
            set slack [expr {[$end slack] * 1e12}]
            set key [list $reading $check $name [link_key [$end startpoint]] [link_key [$end pin]]]
            if {![dict exists $links $key]} { dict set links $key [list $slack 0.0 0 0] }
            lassign [dict get $links $key] low total failing count
            incr count
            if {$slack < $low} { set low $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set links $key [list $low $total $failing $count]
            if {![dict exists $worst $name]} {
                dict set worst $name [list $slack 0.0 0 0]
            }
            lassign [dict get $worst $name] low total failing count
            incr count
            if {$slack < $low} { set low $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            dict set worst $name [list $low $total $failing $count]
        }
        foreach name [lsort [dict keys $worst]] {
            lassign [dict get $worst $name] low total failing count
            lappend rows [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%d" $level $corner $reading $check $name $low $total $failing $count]
        }
    }
    return $rows
}

# the worst path of a check: report, its nets, and its pins for a later reading
proc worst_path {reading check delay} {
    global out level corner
    set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    set pins [lmap point [$end points] { get_full_name [$point pin] }]
    set start [get_full_name [[$end startpoint] pin]]
    set stop [get_full_name [$end pin]]
    report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -fields {net cap slew} -digits 1 \
        > $out/${level}_${corner}_${reading}_$check.rpt
    set nets [open $out/${level}_${corner}_${reading}_$check.nets w]
    foreach pin $pins {
        set object [get_pins -quiet $pin]
        if {$object eq ""} { continue }
        if {[get_property $object direction] eq "output"} {
            puts $nets [get_full_name [get_nets -of_objects $object]]
        }
    }
    close $nets
    return [list [expr {[$end slack] * 1e12}] $start $stop $pins]
}

set links [dict create]
set table [open $out/${level}_${corner}.slack.tsv w]
puts $table "level\tcorner\treading\tcheck\tclock\tworst_ps\ttns_ps\tfailing\tendpoints"
set worst_table [open $out/${level}_${corner}.worst.tsv w]
puts $worst_table "level\tcorner\treading\tcheck\tslack_ps\tstartpoint\tendpoint\tplain_slack_ps"
foreach {reading setting} $readings {
    apply_reading $setting
    foreach row [slack_rows $reading] { puts $table $row }
    flush $table
    foreach {check delay} {setup max hold min} {
        set found($reading,$check) [worst_path $reading $check $delay]
    }
}

# The coupled worst paths again without coupling, through the same pins, so
# that each stage compares.
apply_reading {}
foreach {reading setting} $readings {
    foreach {check delay} {setup max hold min} {
        lassign $found($reading,$check) slack start stop pins
        set through {}
        foreach pin [lrange $pins 1 end-1] {
            if {[get_pins -quiet $pin] ne ""} { lappend through -through [get_pins $pin] }
        }
        set from [expr {[get_pins -quiet $start] ne "" ? [get_pins $start] : [get_ports $start]}]
        set to [expr {[get_pins -quiet $stop] ne "" ? [get_pins $stop] : [get_ports $stop]}]
        set same [lindex [find_timing_paths -path_delay $delay -from $from {*}$through -to $to] 0]
        set plain_slack [expr {$same eq "" ? "none" : [format %.1f [expr {[$same slack] * 1e12}]]}]
        puts $worst_table [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s" $level $corner $reading $check $slack $start $stop $plain_slack]
        if {$reading ne "plain"} {
            report_checks -path_delay $delay -from $from {*}$through -to $to -fields {net cap slew} -digits 1 \
                > $out/${level}_${corner}_${reading}_${check}_as_plain.rpt
        }
    }
}
close $worst_table
close $table

set link_table [open $out/${level}_${corner}.links.tsv w]
puts $link_table "level\tcorner\treading\tcheck\tclock\tstart\tend\tworst_ps\ttns_ps\tfailing\tendpoints"
dict for {key values} $links {
    lassign $key reading check name start stop
    lassign $values low total failing count
    puts $link_table [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%d\t%d" \
        $level $corner $reading $check $name $start $stop $low $total $failing $count]
}
close $link_table

# written last, so that it stands only for a whole run
set done [open $out/${level}_${corner}.done w]
puts $done "database $::env(DATABASE)"
puts $done "spef $::env(SPEF)"
puts $done complete
close $done

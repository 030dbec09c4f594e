# Worst functional setup path of one scope at one corner, as constrained and with the scan inputs deselected
source [file dirname [info script]]/flat_design.tcl

set scope $::env(SCOPE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set stem $out/${scope}_$corner
file mkdir $out
set views {SS slow TT typical FF fast}
if {![dict exists $views $corner]} { error "functional scan-off: unknown corner $corner" }

# physical views, which the timer needs before any netlist
proc read_physical {with_partition} {
    global platform
    set files [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { lappend files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    lappend files $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x128.lef
    if {$with_partition} { lappend files $::env(CHANNEL_VIEWS)/dlenc_channel.lef }
    foreach path $files {
        require_file $path
        read_lef $path
    }
}

# The constraints count the port budgets from the propagated clock arrival,
# so the parasitics come first and the tree is taken as built.
proc read_level {level def spef} {
    require_file $def
    require_file $spef
    read_def $def
    read_spef $spef
    set ::clock_tree_built 1
    require_file constraints/${level}_func.sdc
    read_sdc constraints/${level}_func.sdc
    set_propagated_clock [all_clocks]
}

switch $scope {
    dlenc_channel {
        read_physical 0
        read_corner_libraries $corner
        read_level dlenc_channel $::env(CHANNEL_DEF) $::env(CHANNEL_SPEF)
    }
    quince_dlenc {
        read_physical 1
        read_corner_libraries $corner
        set model $::env(CHANNEL_VIEWS)/dlenc_channel_[dict get $views $corner].lib
        require_file $model
        read_liberty $model
        read_level quince_dlenc $::env(TOP_DEF) $::env(TOP_SPEF)
    }
    flat {
        read_corner_libraries $corner
        read_flat_design
        read_flat_constraints func
    }
    default { error "functional scan-off: unknown scope $scope" }
}

foreach port {scan_en test_mode} {
    set value [sta::pin_sim_logic_value [[sta::top_instance] find_pin $port]]
    if {$value ne "0"} { error "functional scan-off: $port is '$value', not held at 0 by the constraints" }
}

# OpenROAD gives the start through the path, the layout tool's timer as a
# method of its own
proc start_pin {end} {
    if {[catch {[$end path] start_path} start]} { return [$end startpoint] }
    return [$start pin]
}

# The worst setup path over every group: start pin, end pin, capture clock
# and slack (ps)
proc worst_path {} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "functional scan-off: no setup path found" }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$worst slack]} { set worst $end }
    }
    set start [get_full_name [start_pin $worst]]
    set clock [$worst target_clk]
    return [list $worst $start [get_full_name [$worst pin]] \
        [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] [format %.1f [expr {[$worst slack] * 1e12}]]]
}

proc report_worst {end file} {
    set from [start_pin $end]
    set from [expr {[get_property $from is_port] ? [get_ports [get_full_name $from]] : $from}]
    set to [$end pin]
    set to [expr {[get_property $to is_port] ? [get_ports [get_full_name $to]] : $to}]
    with_output_to_variable text [list report_checks -path_delay max -from $from -to $to \
        -format full_clock_expanded -fields {cap slew} -digits 1 -no_line_splits]
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# scan flops and the value that the case analysis leaves on their SE pins
set held {}
set other {}
foreach si [get_pins -hierarchical */SI] {
    set cell [get_cells -of_objects $si]
    set se [get_pins -quiet [get_full_name $cell]/SE]
    if {$se ne "" && [sta::pin_sim_logic_value $se] eq "0"} {
        lappend held $si
    } else {
        lappend other [get_full_name $si]
    }
}

set rows [open $stem.tsv w]
puts $rows "scope\tcorner\treading\tslack_ps\tstartpoint\tendpoint\tclock"
lassign [worst_path] end start stop clock slack
puts $rows [join [list $scope $corner constrained $slack $start $stop $clock] \t]
report_worst $end $stem.constrained.rpt

# The scan inputs that scan_en=0 leaves unused. At a flop whose SE the case
# analysis holds at 0, the mux passes D, yet the cell's Liberty keeps an SI
# setup check with no condition. The partition's model at the top keeps the
# setup arcs of its scan_in pins the same way, and its scan_en pin has no
# arc at all. The partition's own session shows that every scan_in port
# reaches deselected SI pins alone (line scan_in_ends below). These
# exceptions stand in this session only, never in the chip's constraints.
set deselected $held
if {$scope eq "quince_dlenc"} {
    set model_pins [get_pins -quiet {u_ch*/scan_in[*]}]
    if {![llength $model_pins]} { error "functional scan-off: no scan_in pins on the partition instances" }
    set deselected [concat $deselected $model_pins]
}
if {[llength $deselected]} { set_false_path -setup -to $deselected }

lassign [worst_path] end start stop clock slack
puts $rows [join [list $scope $corner scan_off $slack $start $stop $clock] \t]
report_worst $end $stem.scan_off.rpt

# The scan_out ports follow the last flop of each chain whatever scan_en
# is, so they stay timed above. Nothing reads them in functional mode, and
# this reading leaves them out too.
set_false_path -setup -to [get_ports {scan_out[*]}]
lassign [worst_path] end start stop clock slack
puts $rows [join [list $scope $corner no_scan_out $slack $start $stop $clock] \t]
report_worst $end $stem.no_scan_out.rpt

# Register paths alone, as the flat check judges them: in the flat session
# at SS the output budgets took no clock arrival (the required time stands
# at the bare clock edge), so port paths are not read there.
set_false_path -setup -from [all_inputs -no_clocks]
set_false_path -setup -to [all_outputs]
lassign [worst_path] end start stop clock slack
puts $rows [join [list $scope $corner registers $slack $start $stop $clock] \t]
close $rows
report_worst $end $stem.registers.rpt

set summary [list "scope $scope" "corner $corner"]
foreach name {CHANNEL_DEF TOP_DEF CHANNEL_SPEF TOP_SPEF CHANNEL_NETLIST TOP_NETLIST CHANNEL_VIEWS} {
    if {[info exists ::env($name)]} { lappend summary "[string tolower $name] $::env($name)" }
}
lappend summary "unannotated_drivers [unannotated_drivers]"
lappend summary "scan_flops_held [llength $held]"
lappend summary "scan_flops_not_held [llength $other] [lrange $other 0 4]"
if {$scope eq "quince_dlenc"} { lappend summary "model_scan_in_pins [llength $model_pins]" }

# where the partition's scan_in ports lead: deselected SI pins alone, or not
if {$scope eq "dlenc_channel"} {
    set held_names [dict create]
    foreach pin $held { dict set held_names [get_full_name $pin] 1 }
    set stray {}
    set ends 0
    foreach end [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat] {
        incr ends
        set name [get_full_name $end]
        if {![dict exists $held_names $name]} { lappend stray $name }
    }
    if {$ends == 0} { error "functional scan-off: the scan_in ports reach no endpoint" }
    lappend summary "scan_in_ends $ends [expr {[llength $stray] ? "other [llength $stray] [lrange $stray 0 4]" : "deselected_si_only"}]"
}

# written last, so that it stands only for a whole run
lappend summary complete
set session [open $stem.session w]
puts $session [join $summary \n]
close $session

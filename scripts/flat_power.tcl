# Flat power at the typical corner from a simulation dump, standard cells apart from the SRAMs
source [file dirname [info script]]/flat_design.tcl

set out $::env(OUT_FILE)
set dump $::env(DUMP)
require_file $dump

read_corner_libraries TT
set scope $::env(SCOPE)
set expected_srams 48

# With COPY set, that partition copy alone, under the partition's own
# constraints and with its own part of the dump.
if {[info exists ::env(COPY)] && $::env(COPY) ne ""} {
    foreach name {CHANNEL_NETLIST CHANNEL_SPEF} {
        require_file $::env($name)
    }
    read_verilog $::env(CHANNEL_NETLIST)
    if {![link_design dlenc_channel]} {
        error "flat power: dlenc_channel does not link"
    }
    read_spef $::env(CHANNEL_SPEF)
    set ::clock_tree_built 1
    require_file constraints/dlenc_channel_func.sdc
    read_sdc constraints/dlenc_channel_func.sdc
    set_propagated_clock [all_clocks]
    set scope $scope/$::env(COPY)
    set expected_srams 8
} else {
    read_flat_design
    read_flat_constraints func
}

# activity of the dump's window
# The window's ends are in the dump's own time steps (ps).
if {![regexp {^(\d+) (\d+)$} $::env(WINDOW) -> begin end] || $end <= $begin} {
    error "flat power: window '$::env(WINDOW)' is not two increasing times"
}
set header [open $dump]
set timescale ""
while {[gets $header line] >= 0 && $timescale eq ""} {
    regexp {^\$timescale\s+(\S+)\s+\$end} $line -> timescale
}
close $header
if {$timescale ne "1ps"} {
    error "flat power: $dump counts in '$timescale', not 1ps"
}
with_output_to_variable annotation [list read_vcd -nets -scope $scope -begin_time $begin -end_time $end $dump]

set report [open $out w]
puts $report "window $begin $end"
puts $report "unannotated_drivers [unannotated_drivers]"
puts $report "cells [llength [get_cells -hierarchical *]]"
puts $report "nets [llength [get_nets -hierarchical *]]"
puts $report "annotation [string trim $annotation]"

# power by group, and the SRAMs alone
with_output_to_variable text [list report_power -digits 6]
puts $report "== design"
puts $report $text
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != $expected_srams} {
    error "flat power: [llength $srams] SRAMs found, $expected_srams expected"
}
with_output_to_variable text [list report_power -instances $srams -digits 6]
puts $report "== srams"
puts $report $text

puts $report "complete"
close $report

# Flat power at the typical corner from a simulation dump, standard cells apart from the SRAMs
source [file dirname [info script]]/flat_design.tcl

set out $::env(OUT_FILE)
set dump $::env(DUMP)
require_file $dump

read_corner_libraries TT
read_flat_design
read_flat_constraints func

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
with_output_to_variable annotation [list read_vcd -nets -scope $::env(SCOPE) -begin_time $begin -end_time $end $dump]

set report [open $out w]
puts $report "window $begin $end"
puts $report "unannotated_drivers [unannotated_drivers]"
puts $report "cells [llength [get_cells -hierarchical *]]"
puts $report "annotation [string trim $annotation]"

# power by group, and the SRAMs alone
with_output_to_variable text [list report_power -digits 6]
puts $report "== design"
puts $report $text
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] != 48} {
    error "flat power: [llength $srams] SRAMs found, 48 expected"
}
with_output_to_variable text [list report_power -instances $srams -digits 6]
puts $report "== srams"
puts $report $text

puts $report "complete"
close $report

# Power of each of the top's own cells at the typical corner, from a
# simulation dump of the flat design, as the idle-power check takes it
source [file dirname [info script]]/flat_design.tcl

set out_file $::env(OUT_FILE)
set dump $::env(DUMP)
require_file $dump

read_corner_libraries TT
read_flat_design
read_flat_constraints func

# activity of the dump's window, in the dump's own time steps (ps)
if {![regexp {^(\d+) (\d+)$} $::env(WINDOW) -> begin end] || $end <= $begin} {
    error "instance power: window '$::env(WINDOW)' is not two increasing times"
}
with_output_to_variable annotation [list read_vcd -nets -scope $::env(SCOPE) -begin_time $begin -end_time $end $dump]

set out [open $out_file.new w]
puts $out "window $begin $end"
puts $out "unannotated_drivers [unannotated_drivers]"
puts $out "annotation [string map {\n { }} [string trim $annotation]]"

# internal, switching, leakage and total W of every leaf cell of the top,
# which keeps a few modules of its own (the clock root's muxes and
# buffers); the partition copies are not own cells
set scene [[lindex [sta::scenes] 0] name]
set count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    if {[regexp {^u_ch[0-3]/} $name]} continue
    puts $out "instance $name [sta::instance_power $name $scene]"
    incr count
}
puts $out "complete"
close $out
file rename -force $out_file.new $out_file
puts "instance power: $count cells"

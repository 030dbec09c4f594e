# Timing of a level's final layout, one mode and one corner a session, for the hand-off
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out $build

define_corners $corner
read_libraries $corner
read_db $::env(DATABASE)
read_timing constraints/${level}_$mode.sdc
read_spef $::env(SPEF)

# slack by clock, and the worst paths of each group
report_stage ${mode}_$corner

# clock arrival at every register clock pin
# Each row: pin, level, clocks, late and early arrival of the rising edge
# (ps, derates included), and whether the cell is an SRAM, a divider or a
# spare flop.
set arrivals [open $out/clock_pins.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set kind register
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set kind sram
    } elseif {[regexp {u_clock_root/div[24]_reg} $name]} {
        set kind divider
    } elseif {[regexp {(^|/)spare_r\d+_c\d+_} $name]} {
        set kind spare
    }
    set clocks [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
    if {$clocks eq ""} { set clocks - }
    puts $arrivals [join [list $name $level $clocks \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $kind] \t]
}
close $arrivals

# The session file is written last, so that it stands only for a whole run.
set session [open $out/session.txt w]
puts $session "mode $mode"
puts $session "corner $corner"
puts $session "database $::env(DATABASE)"
puts $session "spef $::env(SPEF)"
puts $session "clock_names [join [lsort [lmap clock [all_clocks] { get_name $clock }]] ,]"
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    foreach source [get_property $clock sources] {
        set port [get_ports [get_full_name $source]]
        puts $session "[get_full_name $port]_port [get_property $port arrival_max_rise] [get_property $port arrival_min_rise]"
    }
}
puts $session complete
close $session

# quince_dlenc pins: egress on the east edge, the middle partitions' scan
# ports over them, clk_core on the north edge over the clock root, every
# other port on the west, where the ingress strip and the reset control stand
source [file dirname [info script]]/common.tcl
load_stage 2_4_pdn

set east_pins [get_ports {egr*}]
set edge_names [lmap port $east_pins { get_full_name $port }]

# middle partitions' scan ports over their partition
set block [ord::get_db_block]
set units [$block getDefUnits]
foreach {instance edge first last} $scan_edge_ports {
    set box [[$block findInst $instance] getBBox]
    set low [expr {[$box xMin] / double($units)}]
    set high [expr {[$box xMax] / double($units)}]
    set edge_pins {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend edge_pins [get_ports "scan_in\[$index\]"] [get_ports "scan_out\[$index\]"]
        lappend edge_names "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set_io_pin_constraint -pin_names $edge_pins -region $edge:$low-$high
}

# clk_core on the north edge over the channel between the partition
# columns, above the trunk's center, where the clock root stands
set west_column [$block findInst u_ch0]
set east_column [$block findInst u_ch1]
set channel_low [expr {[[$west_column getBBox] xMax] / double($units)}]
set channel_high [expr {[[$east_column getBBox] xMin] / double($units)}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region top:$channel_low-$channel_high
lappend edge_names clk_core

set west_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $edge_names} { lappend west_pins $port }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2

save_stage 2_5_pins
write_def $build/2_floorplan.def

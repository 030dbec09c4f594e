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

# clk_core on the north edge over the channel between the east partition
# column and the ring SRAMs, above the clock root
set column_east [[[$block findInst u_ch1] getBBox] xMax]
set rings_west {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dlenc_channel"} continue
    set x [[$inst getBBox] xMin]
    if {$x > $column_east && ($rings_west eq "" || $x < $rings_west)} { set rings_west $x }
}
set channel_low [expr {$column_east / double($units)}]
set channel_high [expr {$rings_west / double($units)}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region top:$channel_low-$channel_high
lappend edge_names clk_core

set west_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $edge_names} { lappend west_pins $port }
}
# Each egress port's pins stand together and in bit order, the ports of the
# upper rings in the upper half of the east edge and those of the lower
# rings in the lower half. Scattered, they spread each FIFO entry's storage
# over the strip, and with it the clock tree behind each of its gates.
set die_top [expr {[[$block getDieArea] yMax] / double($units)}]
foreach port {0 1 2 3} {
    set group {}
    for {set bit 0} {$bit < 512} {incr bit} { lappend group [get_ports "egr${port}_data\[$bit\]"] }
    lappend group [get_ports egr${port}_last] [get_ports egr${port}_valid] [get_ports egr${port}_ready]
    set half [expr {$port < 2 ? "[expr {$die_top / 2}]-$die_top" : "0-[expr {$die_top / 2}]"}]
    set_io_pin_constraint -pin_names $group -region right:$half
    set_io_pin_constraint -pin_names $group -group -order
}
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2

# Release 1.1's pins stand while its outline does: the placer's choice
# follows the netlist, so every pin is moved to its released shape.
place_released_pins flow/pins/$level.pins

save_stage 2_5_pins
write_def $build/2_floorplan.def

# quince_dlenc pins: egress on the east edge, every other port on the west,
# where the ingress strip, the registers and the clock and reset control stand
source [file dirname [info script]]/common.tcl
load_stage 2_4_pdn

set east_pins [get_ports {egr*}]
set east_names [lmap port $east_pins { get_full_name $port }]
set west_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $east_names} { lappend west_pins $port }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2 \
    -exclude top:* -exclude bottom:*

save_stage 2_5_pins
write_def $build/2_floorplan.def

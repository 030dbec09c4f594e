# dlenc_channel pins: every signal pin on the south edge, which faces the
# top's spine; the distributor link towards the west end, the grid link
# towards the east
source [file dirname [info script]]/common.tcl
load_stage 2_4_pdn

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / 1000.0}]
proc span {range} {
    global die_width
    lassign $range low high
    format "bottom:%.3f-%.3f" [expr {$low * $die_width}] [expr {$high * $die_width}]
}

set dist_pins [get_ports {dist_valid dist_data[*] dist_last dist_ready}]
set grid_pins [get_ports {grid_valid grid_data[*] grid_first grid_last grid_ready}]
set scan_pins [get_ports {scan_in[*] scan_out[*]}]
set grouped [lmap port [concat $dist_pins $grid_pins $scan_pins] { get_full_name $port }]
set control_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $grouped} { lappend control_pins $port }
}
set_io_pin_constraint -pin_names $dist_pins -region [span $dist_pins_span]
set_io_pin_constraint -pin_names $grid_pins -region [span $grid_pins_span]
set_io_pin_constraint -pin_names $scan_pins -region [span $scan_pins_span]
set_io_pin_constraint -pin_names $control_pins -region [span $control_pins_span]

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 \
    -exclude left:* -exclude right:* -exclude top:*

# Release 1.1's pins stand while its outline does: the placer's choice
# follows the netlist, so every pin is moved to its released shape.
place_released_pins flow/pins/$level.pins

save_stage 2_5_pins
write_def $build/2_floorplan.def

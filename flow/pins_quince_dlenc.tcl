# quince_dlenc pins: egress on the east edge, the middle partitions' scan
# ports over them, every other port on the west, where the ingress strip, the
# registers and the clock and reset control stand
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

set west_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $edge_names} { lappend west_pins $port }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $west_pins -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2

# link register regions
# Each ring's link register stands in the spine under its partition's
# grid_data pins. Left to the placer it went next to the ring SRAMs, where
# 1,032 registers and their buffers crowded the SRAM pin channels and
# detailed routing left 4,975 violations there (run T8).
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dlenc_channel"} continue
    set ring u_ring[string index [$inst getName] end]
    set low_x {}
    set high_x {}
    foreach iterm [$inst getITerms] {
        if {![string match grid_data* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend low_x [$box xMin]
        lappend high_x [$box xMax]
    }
    set box [$inst getBBox]
    set depth [expr {round($link_region_depth * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $depth}]
        set y2 [$box yMin]
    } else {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $depth}]
    }
    set region [odb::dbRegion_create $block ${ring}_link]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [tcl::mathfunc::min {*}$low_x] $y1 [tcl::mathfunc::max {*}$high_x] $y2
    set group [odb::dbGroup_create $region ${ring}_link]
    set members 0
    foreach cell [$block getInsts] {
        # database names keep the netlist escapes
        if {[string match "${ring}\\\\/link_*" [$cell getName]]} {
            $group addInst $cell
            incr members
        }
    }
    puts "floorplan: $members link registers of $ring under [$inst getName]"
}

save_stage 2_5_pins
write_def $build/2_floorplan.def

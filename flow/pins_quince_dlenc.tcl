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

# ring registers beside the banks
# The banks run on the core clock, so the registers on either side of them
# have one core period to or from their pins. Each pair's read request and
# read data registers and half of its ring's link word are fenced into the
# pair's pin channel. Link bit i drives half i/128 of both pairs, so even
# bits stand with pair 0 and odd bits with pair 1, and each reaches the other
# pair over the SRAMs. A strip along each SRAM edge stays open for the
# clock, hold and repair buffers, which join no fence. The fences are made
# here, after the scan swap, as the swap replaces the flops.
proc region {name type box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}
set channel_registers [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_ring\d)/link_data\[(\d+)\]} $name -> ring bit]} {
        dict lappend channel_registers $ring/g_pair\[[expr {$bit % 2}]\] $inst
    } elseif {[regexp {^(u_ring\d/g_pair\[\d\])\.read_(address_q|enable)} $name -> pair]} {
        dict lappend channel_registers $pair $inst
    } elseif {[regexp {^(u_ring\d)/bank_word\[(\d)\]} $name -> ring bank]} {
        dict lappend channel_registers $ring/g_pair\[[expr {$bank / 2}]\] $inst
    } elseif {[[$inst getMaster] isBlock] && [regexp {^(u_ring\d/g_pair\[\d\])\.g_half\[(\d)\]} $name -> pair half]} {
        dict set banks $pair $half [$inst getBBox]
    }
}
if {[dict size $banks] != 8} { error "found [dict size $banks] SRAM pairs" }
set side [expr {round(($macro_halo + $fence_side_strip) * $units)}]
set fenced 0
dict for {pair halves} $banks {
    set x1 [[dict get $halves 0] xMax]
    set x2 [[dict get $halves 1] xMin]
    set y1 [[dict get $halves 0] yMin]
    set y2 [[dict get $halves 0] yMax]
    if {$x2 < $x1} { lassign [list [[dict get $halves 1] xMax] [[dict get $halves 0] xMin]] x1 x2 }
    if {![dict exists $channel_registers $pair]} { error "no ring registers for $pair" }
    set insts [dict get $channel_registers $pair]
    region [regsub -all {[^a-z0-9]+} $pair _] EXCLUSIVE [list [expr {$x1 + $side}] $y1 [expr {$x2 - $side}] $y2] $insts
    incr fenced [llength $insts]
    foreach strip [list [list $x1 [expr {$x1 + $side}]] [list [expr {$x2 - $side}] $x2]] {
        lassign $strip left right
        create_blockage -region [list [expr {$left / double($units)}] [expr {$y1 / double($units)}] \
            [expr {$right / double($units)}] [expr {$y2 / double($units)}]] -soft
    }
}
if {$fenced != 1024 + 8 * 9 + 2048} { error "fenced $fenced ring registers, not [expr {1024 + 8 * 9 + 2048}]" }
puts "pins: $fenced ring registers fenced into [dict size $banks] SRAM channels"

save_stage 2_5_pins
write_def $build/2_floorplan.def

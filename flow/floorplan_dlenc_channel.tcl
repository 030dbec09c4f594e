# dlenc_channel floorplan: core from the netlist, SRAM pairs along the north edge
source [file dirname [info script]]/common.tcl

read_layouts
read_libraries
read_verilog $build/synth.v
link_design $level
read_timing

# core size
# Flops that scan will replace count at their SDFH size, so the 53% holds
# for the scanned netlist.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
              && ![scan_excluded [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
# The outline is the 2:1 rectangle, so the die is sized first: its height
# is the least whole number of rows, from min_core_rows up to
# max_core_rows, whose core, inside a die twice as wide, holds the cells at
# the utilization. The core
# keeps its margin on three sides, and the east margin takes what the site
# grid leaves over.
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $utilization}]
set rows $min_core_rows
while {1} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    set die_width [expr {$die_height / $aspect}]
    set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
    if {$core_width * $core_height >= $core_area || $rows >= $max_core_rows} break
    incr rows
}
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM pairs
# Every fakeram pin sits on its west edge, so each pair is placed MY on the
# west and R0 on the east: both pin edges face one channel that opens south
# towards the logic. Pair k holds bank k of both sets.
proc macro_key {inst} {
    set name [$inst getName]
    if {[regexp {set(\d+).*bank(\d+)} $name -> set bank]} { return [list $bank $set] }
    if {[regexp {(\d+)\D*$} $name -> index]} { return [list [expr {$index % 4}] [expr {$index / 4}]] }
    return [list 0 $name]
}
set keyed [lmap inst $macros { list [macro_key $inst] $inst }]
set ordered [lmap item [lsort -dictionary -index 0 $keyed] { lindex $item 1 }]
if {[llength $ordered] != 8} { error "expected 8 SRAMs, found [llength $ordered]" }

set macro_width [expr {[[[lindex $ordered 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $ordered 0] getMaster] getHeight] / 1000.0}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_gap [expr {($core_width - 4 * $pair_width) / 4}]
set macro_y [expr {$core_margin + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$core_margin + $pair_gap / 2 + $pair * ($pair_width + $pair_gap)}]
    set west_x [expr {$core_margin + round(($west_x - $core_margin) / $site_width) * $site_width}]
    set east_x [expr {$west_x + $macro_width + $macro_channel}]
    set east_x [expr {$core_margin + round(($east_x - $core_margin) / $site_width) * $site_width}]
    set west [lindex $ordered [expr {2 * $pair}]]
    set east [lindex $ordered [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    lappend channels [list [expr {$west_x + $macro_width}] $macro_y $east_x [expr {$macro_y + $macro_height}]]
}

# M4 tracks through the SRAM pins
# The SRAM pins are M4 stubs on the macros' west edges, and the macros stand
# on the row grid, which the kit's M4 tracks can miss by a fraction of their
# pitch. The M4 grid is laid again with its offset taken from a pin, so that
# every pin has an access point.
set pin_box [[[lindex $ordered 0] findITerm {rd_out[0]}] getBBox]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch 48
set m4_offset [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) % $m4_pitch}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {$m4_offset / 1000.0}] -y_pitch [expr {$m4_pitch / 1000.0}]

# keep-outs
# A soft blockage over each pin channel keeps the logic out of it at global
# placement, so the SRAM pins keep their routing room; repair buffers may
# still land there.
foreach channel $channels {
    create_blockage -region $channel -soft
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan

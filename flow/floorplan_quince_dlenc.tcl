# quince_dlenc floorplan: partitions in two rows around the spine, ring SRAMs
# east of them, die from the partition abstract and the strips
source [file dirname [info script]]/common.tcl

read_layouts
read_libraries
read_verilog $build/synth.v
link_design $level
read_timing

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# blocks by query
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dlenc_channel"} { lappend partitions $inst }
    if {$master eq "fakeram_256x128"} { lappend srams $inst }
}
set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $partitions]
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }
if {[llength $srams] != 16} { error "expected 16 ring SRAMs, found [llength $srams]" }
set channel_master [[lindex $partitions 0] getMaster]
set channel_width [expr {[$channel_master getWidth] / 1000.0}]
set channel_height [expr {[$channel_master getHeight] / 1000.0}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]

# die
# Two partition rows and the spine set the height; the strips, two partition
# columns, the SRAM pairs and the channels between them set the width.
set sram_row_width [expr {8 * $sram_width + 4 * $macro_channel + 3 * $macro_pair_gap}]
set core_height [snap_up [expr {2 * $channel_height + $spine}] $row_height]
set core_width [snap_up [expr {$west_strip + 2 * $channel_width + 2 * $partition_channel \
    + $sram_row_width + $east_strip}] $partition_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions
# u_ch0 and u_ch1 stand above the spine in R0, u_ch2 and u_ch3 below it in MX,
# so that every partition's pin edge faces the spine.
set west_x [snap [expr {$core_margin + $west_strip}] $partition_grid]
set east_x [snap [expr {$west_x + $channel_width + $partition_channel}] $partition_grid]
set upper_y [expr {$core_margin + floor(($core_height - $channel_height) / $row_height) * $row_height}]
set lower_y $core_margin
set places [dict create \
    u_ch0 [list $west_x $upper_y R0] u_ch1 [list $east_x $upper_y R0] \
    u_ch2 [list $west_x $lower_y MX] u_ch3 [list $east_x $lower_y MX]]
foreach inst $partitions {
    lassign [dict get $places [$inst getName]] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ring SRAMs
# Ring p serves u_ch<p>: rings 0 and 1 in the upper row, 2 and 3 in the
# lower, each as two pairs (banks 0 and 1, banks 2 and 3). Each pair stands
# MY on the west and R0 on the east, pins facing a channel that opens onto
# the spine.
# The numbers in a bank's name (ring, pair, half) order the banks.
set keyed [lmap inst $srams { list [regexp -all -inline {\d+} [$inst getName]] $inst }]
set ordered [lmap item [lsort -dictionary -index 0 $keyed] { lindex $item 1 }]
set sram_x0 [expr {$east_x + $channel_width + $partition_channel}]
# The upper row stands on a 2.16 um grid, a common multiple of the row
# height and the M4 track pitch, so that the SRAMs' M4 pins of both rows lie
# on the M4 tracks.
set sram_grid 2.16
set sram_upper_y [expr {$core_margin + floor(($core_height - $sram_height) / $sram_grid) * $sram_grid}]
for {set pair 0} {$pair < 8} {incr pair} {
    set row [expr {$pair / 4}]
    set column [expr {$pair % 4}]
    set y [expr {$row == 0 ? $sram_upper_y : $core_margin}]
    set pair_x [expr {$sram_x0 + $column * (2 * $sram_width + $macro_channel + $macro_pair_gap)}]
    set pair_x [expr {$core_margin + [snap [expr {$pair_x - $core_margin}] $site_width]}]
    set east_sram_x [expr {$core_margin + [snap [expr {$pair_x + $sram_width + $macro_channel - $core_margin}] $site_width]}]
    set west [lindex $ordered [expr {2 * $pair}]]
    set east [lindex $ordered [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west getName] -location [list $pair_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_sram_x $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}

# keep-outs
# Soft blockages keep the logic out of the channels between partitions at
# global placement; repair buffers may still go there. The SRAM pin channels
# hold the ring registers' fences (pins stage).
set channel_left [expr {$west_x + $channel_width}]
foreach y [list $upper_y $lower_y] {
    create_blockage -region [list $channel_left $y $east_x [expr {$y + $channel_height}]] -soft
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan

# quince_dlenc clock trees: clk_core from the north edge to the clock root at
# the trunk's center, the trunk to the four partition clock pins, branches
# east to the divided clock's sinks and west to the quarter clock's, a tree
# behind each branch, and the core family brought to the partitions'
# insertion
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_common.tcl
load_stage 3_4_detail_place 1 {slow fast}

set block [ord::get_db_block]

# trunk geometry
# The partitions' clock pins face the spine; the trunk runs along its middle
# and branches to both columns of pins.
set partition_pins {}
set pin_xs {}
set pin_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dlenc_channel"} continue
    set iterm [$inst findITerm clk_core]
    set box [$iterm getBBox]
    lappend partition_pins $iterm
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
if {[llength $partition_pins] != 4} { error "found [llength $partition_pins] partition clock pins" }
set west_x [tcl::mathfunc::min {*}$pin_xs]
set east_x [tcl::mathfunc::max {*}$pin_xs]
set mid_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set center_x [expr {($west_x + $east_x) / 2}]
set west_pins {}
set east_pins {}
foreach iterm $partition_pins x $pin_xs {
    if {$x < $center_x} { lappend west_pins $iterm } else { lappend east_pins $iterm }
}

# clock root at the trunk's center
# The root gate, the divider flops, their buffers and muxes stand in the
# spine between the partition columns, under the clk_core port, so that
# the divided clocks start as near the port as the partition pins do.
set root_cells [clock_root_cells]
place_clock_root $root_cells $center_x [expr {$mid_y - $trunk_root_offset}]

# SRAM clock pins
# The ring SRAMs leave the tree here and are hung on a register leaf after
# it, as the tree builder would clock them well ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}

proc sta_pins {iterms} {
    lmap iterm $iterms { get_pins [string map {\\ {}} [$iterm getName /]] }
}
proc branch {iterms x y name} {
    global trunk_buffer
    insert_buffer -buffer_cell $trunk_buffer -load_pins [sta_pins $iterms] -load_pins_on_diff_nets \
        -location [list $x $y] -buffer_name $name -net_name $name
}
proc input_of {inst} {
    [sta::sta_to_db_inst $inst] findITerm A
}
proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A branch: a buffer at the loads' centroid, and repeaters on the straight
# line back to the source every trunk step, so that no clock wire is longer
# than a step and no repair buffers it later. Returns the first buffer's
# input and the branch buffer.
proc long_branch {iterms source_x source_y name} {
    global trunk_step
    lassign [centroid $iterms] x y
    set end [branch $iterms $x $y $name]
    set feed [input_of $end]
    set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set steps [expr {int(ceil($length / $trunk_step)) - 1}]
    for {set step $steps} {$step > 0} {incr step -1} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set repeater_x [expr {$source_x + ($x - $source_x) * $fraction}]
        set repeater_y [expr {$source_y + ($y - $source_y) * $fraction}]
        set feed [input_of [branch [list $feed] $repeater_x $repeater_y ${name}_repeater]]
    }
    list $feed $end
}

# trunk
# A buffer at the trunk's center drives one buffer in the middle of each
# column of partition pins, the root gate's buffer and the branch to the
# top's ungated clk_core registers; repeaters lead to it from the port.
set gate_clock [[$block findInst "u_clock_root\\/u_root_gate\\/u_icg"] findITerm CLK]
set port_net [$block findNet clk_core]
set ungated {}
foreach iterm [net_loads $port_net] {
    if {$iterm ni $partition_pins && $iterm ne $gate_clock} { lappend ungated $iterm }
}
set ungated_branch [long_branch $ungated $center_x $mid_y clock_ungated]
set ungated_buffer [lindex $ungated_branch 1]
set center [branch [concat $partition_pins [list $gate_clock [lindex $ungated_branch 0]]] $center_x $mid_y clock_trunk]
branch $west_pins $west_x $mid_y clock_west
branch $east_pins $east_x $mid_y clock_east
branch [list $gate_clock] $center_x [expr {$mid_y - $trunk_root_offset}] clock_root
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {[$port_box yMin] / 1000.0}]
set feed [input_of $center]
for {set y [expr {$mid_y + $trunk_step}]} {$y < $port_y - $trunk_port_inset} {set y [expr {$y + $trunk_step}]} {
    set feed [input_of [branch [list $feed] $port_x $y clock_trunk]]
}
branch [list $feed] $port_x [expr {$port_y - $trunk_port_inset}] clock_trunk
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches behind the root
# The gated clock's registers, and each divided clock's registers, get a
# branch from the root to their centroid: the divided clock's sinks stand
# east, by the rings and the egress strip, and the quarter clock's west, by
# the distributor and the ingress strip. The egress FIFO entry gates take a
# branch of their own from the divided clock, so that the entries, one gate
# further down, can be matched to the rest of its registers; the ingress
# entry gates take one from the clk_fh port.
set gated [$block findNet [get_full_name [root_net u_clock_root/u_root_gate/u_icg/GCLK]]]
set root_pins [pins_on_net $root_cells $gated]
set gated_loads {}
foreach iterm [net_loads $gated] {
    if {$iterm ni $root_pins} { lappend gated_loads $iterm }
}
set gated_branch [long_branch $gated_loads $center_x $mid_y clock_gated]

set div2_net [$block findNet [get_full_name [root_net u_clock_root/u_div2_mux/*/Y]]]
set div4_net [$block findNet [get_full_name [root_net u_clock_root/u_div4_mux/*/Y]]]
proc entry_gate_pins {net fifos} {
    set pins {}
    foreach iterm [net_loads $net] {
        if {[string match "${fifos}*" [string map {\\ {}} [[$iterm getInst] getName]]]
            && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend pins $iterm }
    }
    if {![llength $pins]} { error "no entry gate of $fifos on [$net getName]" }
    return $pins
}
set egress_gates [entry_gate_pins $div2_net u_egress]
set div2_loads {}
foreach iterm [net_loads $div2_net] {
    if {$iterm ni $egress_gates} { lappend div2_loads $iterm }
}
set gates_branch [long_branch $egress_gates $center_x $mid_y clk_div2_gates]
set div2_branch [long_branch $div2_loads $center_x $mid_y clock_div2]
set div4_branch [long_branch [net_loads $div4_net] $center_x $mid_y clock_div4]

set fh_net [$block findNet clk_fh]
set fh_box [[$block findBTerm clk_fh] getBBox]
set fh_x [expr {[$fh_box xMax] / 1000.0 + $trunk_port_inset}]
set fh_y [expr {([$fh_box yMin] + [$fh_box yMax]) / 2000.0}]
set fh_gates_branch [long_branch [entry_gate_pins $fh_net u_ingress] $fh_x $fh_y clk_fh_gates]
detailed_placement
estimate_parasitics -placement

# trees
# One tree behind each branch, on the two asynchronous clocks from their
# ports, and on every entry gate's output.
proc branch_net {branch} {
    get_nets -of_objects [get_pins [get_full_name [lindex $branch 1]]/Y]
}
set entry_gates [get_pins {u_ingress*/u_fifo/entries*.u_gate/u_icg/GCLK u_egress*/u_fifo/entries*.u_gate/u_icg/GCLK}]
set clock_nets [list [branch_net $ungated_branch] [branch_net $gated_branch] [branch_net $div2_branch] \
    [branch_net $div4_branch] [branch_net $gates_branch] [branch_net $fh_gates_branch] \
    [get_nets clk_fh] [get_nets hclk]]
foreach gate $entry_gates { lappend clock_nets [get_nets -of_objects $gate] }
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -max_skew $clock_max_skew

set ::clock_tree_built 1
read_timing

# Eight registers of an entry, spread over its slices, stand for it.
proc entry_registers {gate} {
    set base [regsub {\.slices\[\d+\]\.u_gate/u_icg/GCLK$} [get_full_name $gate] {}]
    set registers [get_pins "[string map {[ \\[ ] \\]} $base].word*/CLK"]
    set count [llength $registers]
    lmap index {0 1 2 3 4 5 6 7} { lindex $registers [expr {$index * $count / 8}] }
}
proc entry_mean {family} {
    global entry_gates
    set times {}
    set seen {}
    foreach gate $entry_gates {
        set base [regsub {\.slices\[\d+\]\.u_gate/u_icg/GCLK$} [get_full_name $gate] {}]
        if {$base in $seen} continue
        lappend seen $base
        set gated_clock [get_name [lindex [get_property $gate clocks] 0]]
        if {[string match ${family}_gate_* $gated_clock]} {
            lappend times [sample_mean $gated_clock [entry_registers $gate]]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# SRAMs on the register tree
set div2_registers [dict keys [clock_arrivals clk_div2 slow]]
foreach pin $sram_pins {
    hang_macro_clock $pin $div2_registers $sram_clock_buffer
}
estimate_parasitics -placement

# insertion
# The core family's registers, here and in the partitions, reach their
# clock at one insertion: the partitions' mean register latency behind
# their pins, which their views give, or the latest top tree, whichever is
# later. Delay cells go in at the start of each earlier branch, and in front
# of the partition pins if the top's trees are the later ones.
set pin_arrival [list sample_mean clk_core [sta_pins $partition_pins]]
set partition_latency [partition_mean_latency $::env(CHANNEL_VIEWS)/dlenc_channel.clocks.rpt]
set means [dict create]
foreach clock {clk_core clk_core_gated clk_div2 clk_div4} { dict set means $clock [clock_mean $clock] }
dict set means entries [entry_mean clk_div2]
set target [tcl::mathfunc::max [expr {[{*}$pin_arrival] + $partition_latency}] {*}[dict values $means]]
puts "clock tree: means before balancing $means, partition pins [{*}$pin_arrival], target $target"
delay_loads $partition_pins [expr {$target - $partition_latency}] $pin_arrival "the partition pins"
delay_tree clk_core [list [lindex $ungated_branch 0]] $target
delay_tree clk_core_gated [list [lindex $gated_branch 0]] $target
delay_tree clk_div2 [list [lindex $div2_branch 0]] $target
delay_tree clk_div4 [list [lindex $div4_branch 0]] $target
delay_loads [list [lindex $gates_branch 0]] $target [list entry_mean clk_div2] "clk_div2 entries"

# clk_fh, with its entry gates
set fh_gates_feed [lindex $fh_gates_branch 0]
set fh_target [expr {max([clock_mean clk_fh], [entry_mean clk_fh])}]
set fh_loads {}
foreach iterm [net_loads $fh_net] {
    if {$iterm ne $fh_gates_feed} { lappend fh_loads $iterm }
}
delay_tree clk_fh $fh_loads $fh_target
delay_loads [list $fh_gates_feed] $fh_target [list entry_mean clk_fh] "clk_fh entries"

balance_shift_inputs $gated

# The trunk, the branches' repeater chains and the delay cells are placed
# by hand: the repairs leave their nets as they are.
set hand_built 0
foreach net [$block getNets] {
    if {[regexp {^(clk_core$|clock_(trunk|west|east|root|ungated|gated|div2|div4|delay)|clk_(div2|fh)_gates)} [$net getName]]} {
        $net setDoNotTouch 1
        incr hand_built
    }
}
puts "clock tree: $hand_built hand-built clock nets kept from repair"

global_connect
detailed_placement
estimate_parasitics -placement
read_timing
report_clock_trees $build/4_1_clock_tree.clocks.rpt
puts [format "clock tree: partition pins at %.1f ps, partition registers at %.1f" [{*}$pin_arrival] [expr {[{*}$pin_arrival] + $partition_latency}]]

# repair at both corners
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $build/4_1_clock_tree.clocks.rpt
report_stage 4_1_clock_tree
save_stage 4_1_clock_tree

# quince_dlenc clock trees: the clk_core trunk along the spine to the four
# partition clock pins and the top's own root at equal delay, a tree on each
# clock net, the FIFO entry gates, dividers and SRAMs hung on after, and the
# core family brought to the partitions' insertion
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

# clock root at the east end of the trunk
# The root gate, the divider flops, their buffers and muxes stand in the
# spine between u_ch1 and u_ch3, as far from the trunk's center as the
# partition pins, and nearest the rings that most divided registers serve.
set root_cells [clock_root_cells]
place_clock_root $root_cells $east_x $mid_y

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

# trunk
# A buffer at the trunk's center drives one buffer in the middle of each
# column of partition pins and one at the clock root; repeaters lead to it
# from the port. The top's ungated clk_core registers, by the port, get a
# branch of their own.
set gate_clock [[$block findInst "u_clock_root\\/u_root_gate\\/u_icg"] findITerm CLK]
set port_net [$block findNet clk_core]
set ungated {}
foreach iterm [net_loads $port_net] {
    if {$iterm ni $partition_pins && $iterm ne $gate_clock} { lappend ungated $iterm }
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
set ungated_buffer [branch $ungated $trunk_port_inset $mid_y clock_ungated]
set center [branch [concat $partition_pins [list $gate_clock]] $center_x $mid_y clock_trunk]
branch $west_pins $west_x $mid_y clock_west
branch $east_pins $east_x $mid_y clock_east
branch [list $gate_clock] $east_x [expr {$mid_y - $trunk_root_offset}] clock_root
set feed [input_of $center]
for {set x [expr {$center_x - $trunk_step}]} {$x > $trunk_port_inset} {set x [expr {$x - $trunk_step}]} {
    set feed [input_of [branch [list $feed] $x $mid_y clock_trunk]]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps at equal delay
# The root gate's branch takes delay cells until it is reached with the
# partition pins.
set pin_arrival [list sample_mean clk_core [sta_pins $partition_pins]]
set root_arrival [list sample_mean clk_core [sta_pins [list $gate_clock]]]
set tap [{*}$pin_arrival]
delay_loads [list $gate_clock] $tap $root_arrival "the clock root's tap"
delay_loads $partition_pins [{*}$root_arrival] $pin_arrival "the partition pins"

# FIFO entry gates
# The clock gates of a write clock's FIFO entries get a branch of their own
# from that clock's root: a buffer at the root ahead of a tree of the gates,
# so the entries' registers, one gate further down, can be matched to the
# rest of the clock's registers.
set gated_net [root_net u_clock_root/u_root_gate/u_icg/GCLK]
set gated [$block findNet [get_full_name $gated_net]]
set root_pins [pins_on_net $root_cells $gated]
set div2_net [$block findNet [get_full_name [root_net u_clock_root/u_div2_mux/*/Y]]]
set entry_gates [get_pins {u_ingress*/u_fifo/entries*.u_gate/u_icg/GCLK u_egress*/u_fifo/entries*.u_gate/u_icg/GCLK}]
set gate_branches [dict create]
set gate_feeds {}
set port_box [[$block findBTerm clk_fh] getBBox]
foreach family {clk_fh clk_div2} fifos {u_ingress u_egress} root [list [$block findNet clk_fh] $div2_net] \
    x [list [expr {[$port_box xMax] / 1000.0 + $trunk_port_inset}] $east_x] \
    y [list [expr {[$port_box yMax] / 1000.0}] $mid_y] {
    set gate_pins {}
    foreach iterm [net_loads $root] {
        if {[string match "${fifos}*" [string map {\\ {}} [[$iterm getInst] getName]]]
            && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gate_pins $iterm }
    }
    set feed [branch $gate_pins $x $y ${family}_gates]
    lappend gate_feeds [input_of $feed]
    dict set gate_branches $family [get_nets -of_objects [get_pins [get_full_name $feed]/Y]]
}

# trees
# One tree on each clock net behind the trunk: the ungated branch, the root
# gate's output, the divided clocks behind their muxes, the two asynchronous
# clocks from their ports, the entry gates' branches and every entry gate's
# output.
set clock_nets [list [get_nets -of_objects [get_pins [get_full_name $ungated_buffer]/Y]] $gated_net \
    [root_net u_clock_root/u_div2_mux/*/Y] [root_net u_clock_root/u_div4_mux/*/Y] \
    [get_nets clk_fh] [get_nets hclk] {*}[dict values $gate_branches]]
foreach gate $entry_gates { lappend clock_nets [get_nets -of_objects $gate] }
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -max_skew $clock_max_skew

# dividers and entry gate branches at their roots
foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $gated
}
foreach iterm $gate_feeds root [list [$block findNet clk_fh] $div2_net] {
    $iterm disconnect
    $iterm connect $root
}

set ::clock_tree_built 1
read_timing

# Eight registers of an entry stand for it.
proc entry_registers {gate} {
    set base [regsub {\.u_gate/u_icg/GCLK$} [get_full_name $gate] {}]
    lrange [get_pins "[string map {[ \\[ ] \\]} $base].word*/CLK"] 0 7
}
proc entry_mean {family} {
    global entry_gates
    set times {}
    foreach gate $entry_gates {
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
# later. Delay cells go in at the root of each earlier tree, and in front of
# the partition pins if the top's trees are the later ones.
set partition_latency [partition_mean_latency $::env(CHANNEL_VIEWS)/dlenc_channel.clocks.rpt]
set means [dict create]
foreach clock {clk_core_gated clk_div2 clk_div4} { dict set means $clock [clock_mean $clock] }
dict set means entries [entry_mean clk_div2]
set target [tcl::mathfunc::max [expr {[{*}$pin_arrival] + $partition_latency}] {*}[dict values $means]]
delay_loads $partition_pins [expr {$target - $partition_latency}] $pin_arrival "the partition pins"
set gated_loads {}
foreach iterm [net_loads $gated] {
    if {$iterm ni $root_pins} { lappend gated_loads $iterm }
}
delay_tree clk_core_gated $gated_loads $target
delay_tree clk_div4 [net_loads [$block findNet [get_full_name [root_net u_clock_root/u_div4_mux/*/Y]]]] $target
set div2_branch [lindex $gate_feeds 1]
set div2_loads {}
foreach iterm [net_loads $div2_net] {
    if {$iterm ne $div2_branch} { lappend div2_loads $iterm }
}
delay_tree clk_div2 $div2_loads $target
delay_loads [list $div2_branch] $target [list entry_mean clk_div2] "clk_div2 entries"
delay_tree clk_core [net_loads [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $ungated_buffer]/Y]]]]] $target

# clk_fh, with its entry gates
set fh_root [$block findNet clk_fh]
set fh_branch [lindex $gate_feeds 0]
set fh_target [expr {max([clock_mean clk_fh], [entry_mean clk_fh])}]
set fh_loads {}
foreach iterm [net_loads $fh_root] {
    if {$iterm ne $fh_branch} { lappend fh_loads $iterm }
}
delay_tree clk_fh $fh_loads $fh_target
delay_loads [list $fh_branch] $fh_target [list entry_mean clk_fh] "clk_fh entries"

balance_shift_inputs $gated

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

# quince_dlenc clock trees: clk_core from the north edge to the clock root
# in the spine between the east partition column and the rings, the trunk
# west along the spine to the partition clock pins, branches from the root
# to each group of sinks, a tree behind each branch, and the core family
# brought to the partitions' insertion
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
set columns_end 0
foreach iterm $partition_pins {
    set columns_end [expr {max($columns_end, [[[$iterm getInst] getBBox] xMax] / 1000.0)}]
}

# clock root under the port
# The port stands over the channel between the east partition column and
# the rings. The root gate, the divider flops, their buffers and muxes stand
# in the spine below it, between the divided clock's sinks in the east and
# the quarter clock's and the partition pins in the west: the tree behind
# the divided clock is the deepest, so it gets the shortest way.
set port_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set port_y [expr {[$port_box yMin] / 1000.0}]
set root_cells [clock_root_cells]
place_clock_root $root_cells $root_x [expr {$mid_y - $trunk_root_offset}]
foreach inst $root_cells { $inst setPlacementStatus FIRM }

# divided clocks as data
# The quarter divider's next state takes the half divider's output as data,
# through two gates that are not root cells. They take a buffer of their
# own, which repair may size, since the clock network is kept from repair:
# in run S23 they broke the slew limit (330.5 ps against 320).
foreach buffer {u_div2_buf u_div4_buf} {
    set net [[[$block findInst "u_clock_root\\/$buffer\\/u_buf"] findITerm A] getNet]
    set data_loads {}
    foreach iterm [net_loads $net] {
        if {[$iterm getInst] ni $root_cells} { lappend data_loads $iterm }
    }
    if {![llength $data_loads]} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap iterm $data_loads { get_pins [string map {\\ {}} [$iterm getName /]] }] \
        -location [list $root_x [expr {$mid_y - $trunk_root_offset}]] -buffer_name divider_data -net_name divider_data
    puts "clock tree: [llength $data_loads] data loads of $buffer's input behind a buffer"
}
detailed_placement

# SRAM clock pins
# The ring SRAMs run on the gated core clock, on branches of their own below.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend sram_pins [$inst findITerm clk]
}
if {[llength $sram_pins] != 16} { error "found [llength $sram_pins] ring SRAM clock pins" }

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
# line back to the source every trunk step, the first one at the source, so
# that no clock wire is longer than a step, the root's cells drive no long
# wire, and no repair buffers it later. Returns the first buffer's input and
# the branch buffer.
proc long_branch {iterms source_x source_y name} {
    global trunk_step
    lassign [centroid $iterms] x y
    set end [branch $iterms $x $y $name]
    set feed [input_of $end]
    set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
    set steps [expr {int(ceil($length / $trunk_step))}]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set fraction [expr {double($step) / $steps}]
        set repeater_x [expr {$source_x + ($x - $source_x) * $fraction}]
        set repeater_y [expr {$source_y + ($y - $source_y) * $fraction}]
        set feed [input_of [branch [list $feed] $repeater_x $repeater_y ${name}_repeater]]
    }
    list $feed $end
}

# split egress slices
# The placer puts each storage bit of an egress entry anywhere on the line
# from its ring SRAM pin to its port, so the registers of one slice can
# stand in two groups far apart, and its gate's tree then spans both and
# arrives late (runs C1, B1 and C3). Moving the registers lengthens their
# read path, whose logic stays behind (run C3), so the gates of slices
# wider or taller than slice_span take a branch of their own below, balanced
# at their own registers. Run C5 had slices of u_egress2 46 um wide and 92 um
# tall, whose gates' trees took three levels and arrived 66 ps after the
# rest of the divided clock.
set split_gates {}
set split_registers {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]
        || ![string match "u_egress*/u_fifo/entries*" [string map {\\ {}} [$inst getName]]]} continue
    set registers [net_loads [[$inst findITerm GCLK] getNet]]
    set xs [lmap iterm $registers { lindex [centroid [list $iterm]] 0 }]
    set ys [lmap iterm $registers { lindex [centroid [list $iterm]] 1 }]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $slice_span} continue
    lappend split_gates $inst
    lappend split_registers {*}$registers
}
puts "clock tree: [llength $split_gates] egress slices split, [llength $split_registers] registers"

# entry gates at their registers
# The placer leaves some FIFO entry gates up to 100 um from the registers
# that they clock, nearer the logic of their enable. Each moves to its
# registers' centroid, so that its tree starts there, and takes the faster
# flavour of the same gate, as no repair sizes a clock path.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"
        || ![string match "u_*gress*/u_fifo/entries*" [string map {\\ {}} [$inst getName]]]} continue
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
    lassign [centroid [net_loads [[$inst findITerm GCLK] getNet]]] x y
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}
detailed_placement

# loads west and east of a line
proc split_at {iterms x} {
    set west {}
    set east {}
    foreach iterm $iterms {
        lassign [centroid [list $iterm]] load_x
        if {$load_x < $x} { lappend west $iterm } else { lappend east $iterm }
    }
    list $west $east
}

# trunk
# A buffer in the spine below the port drives the root gate beside it, a
# branch to each column of partition pins and the branch to the top's
# ungated clk_core registers; repeaters lead to it from the port.
set gate_clock [[$block findInst "u_clock_root\\/u_root_gate\\/u_icg"] findITerm CLK]
set port_net [$block findNet clk_core]
set ungated {}
foreach iterm [net_loads $port_net] {
    if {$iterm ni $partition_pins && $iterm ne $gate_clock} { lappend ungated $iterm }
}
set ungated_branch [long_branch $ungated $root_x $mid_y clock_ungated]
set ungated_buffer [lindex $ungated_branch 1]
set west_branch [long_branch $west_pins $root_x $mid_y clock_west]
set east_branch [long_branch $east_pins $root_x $mid_y clock_east]
set center [branch [list $gate_clock [lindex $ungated_branch 0] [lindex $west_branch 0] [lindex $east_branch 0]] \
    $root_x $mid_y clock_trunk]
set feed [input_of $center]
for {set y [expr {$mid_y + $trunk_step}]} {$y < $port_y - $trunk_port_inset} {set y [expr {$y + $trunk_step}]} {
    set feed [input_of [branch [list $feed] $root_x $y clock_trunk]]
}
branch [list $feed] $root_x [expr {$port_y - $trunk_port_inset}] clock_trunk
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
set ring_srams [dict create]
foreach iterm [net_loads $gated] {
    if {$iterm in $root_pins} continue
    if {$iterm in $sram_pins} {
        regexp {^u_ring(\d)/} [string map {\\ {}} [[$iterm getInst] getName]] -> ring
        dict lappend ring_srams $ring $iterm
    } else {
        lappend gated_loads $iterm
    }
}
set gated_branch [long_branch $gated_loads $root_x $mid_y clock_gated]

# ring branches
# The ring SRAMs take one gated branch, which splits into a buffer at each
# ring's SRAMs, balanced ring_clock_lead ahead of the divided clock's
# registers: the banks' reads then reach the read registers early, and the
# link registers' word is held past the banks' 50 ps hold. One branch adds
# one load to the root gate, whose output every divided clock passes: with a
# branch a ring it took 15 fF and 83 ps of slew, and the divided clocks came
# 20 ps later. The registers of the gated clock stay on its own branch, since
# the skew check judges them with the rest of clk_core.
if {[dict size $ring_srams] != 4} { error "found the SRAMs of [dict size $ring_srams] rings on the gated clock" }
long_branch [concat {*}[dict values $ring_srams]] $root_x $mid_y clock_rings
set ring_branches [dict create]
foreach ring [lsort [dict keys $ring_srams]] {
    set pins [dict get $ring_srams $ring]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [$pin getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0 / [llength $pins]}]
    }
    dict set ring_branches $ring [list {} [branch $pins $x $y clock_ring${ring}_]]
}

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
set joined_gates {}
set split_pins {}
foreach iterm $egress_gates {
    if {[$iterm getInst] in $split_gates} { lappend split_pins $iterm } else { lappend joined_gates $iterm }
}
set gates_branch [long_branch $joined_gates $root_x $mid_y clk_div2_gates]
if {[llength $split_pins]} {
    set split_branch [long_branch $split_pins $root_x $mid_y clk_div2_gates_split]
}
# Most divided registers stand east of the partitions, by the rings and the
# egress strip, but the egress readers' section timers sit in the spine by
# the partitions: they take a branch of their own, so that the eastern tree
# does not span the die.
lassign [split_at $div2_loads $columns_end] div2_west div2_east
set div2_branch [long_branch $div2_east $root_x $mid_y clock_div2]
set div2_west_branch [long_branch $div2_west $root_x $mid_y clock_div2_west]
set div4_branch [long_branch [net_loads $div4_net] $root_x $mid_y clock_div4]

set fh_net [$block findNet clk_fh]
set fh_box [[$block findBTerm clk_fh] getBBox]
set fh_x [expr {[$fh_box xMax] / 1000.0 + $trunk_port_inset}]
set fh_y [expr {([$fh_box yMin] + [$fh_box yMax]) / 2000.0}]
set fh_gates_branch [long_branch [entry_gate_pins $fh_net u_ingress] $fh_x $fh_y clk_fh_gates]
detailed_placement
estimate_parasitics -placement

# The trunk and the branches run on M6 and M7 at twice the width and
# spacing, and are estimated there.
set hand_built {^(clk_core$|clock_(trunk|west|east|ungated|gated|ring|div2|div4|delay)|clk_(div2|fh)_gates)}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp $hand_built [$net getName]]} { lappend trunk_nets [$net getName] }
}
foreach name $trunk_nets {
    set_net_routing -layers M6-M7 [get_nets $name]
    assign_ndr -ndr clock_trunk -net $name
}
puts "clock tree: [llength $trunk_nets] trunk and branch nets on M6 and M7"

# trees
# One tree behind each branch, on the two asynchronous clocks from their
# ports, and on every entry gate's output.
proc branch_net {branch} {
    get_nets -of_objects [get_pins [get_full_name [lindex $branch 1]]/Y]
}
set entry_gates [get_pins {u_ingress*/u_fifo/entries*.u_gate/u_icg/GCLK u_egress*/u_fifo/entries*.u_gate/u_icg/GCLK}]
set clock_nets [list [branch_net $ungated_branch] [branch_net $gated_branch] [branch_net $div2_branch] \
    [branch_net $div2_west_branch] [branch_net $div4_branch] [branch_net $gates_branch] [branch_net $fh_gates_branch] \
    [get_nets clk_fh] [get_nets hclk]]
if {[llength $split_pins]} { lappend clock_nets [branch_net $split_branch] }
dict for {ring ring_branch} $ring_branches { lappend clock_nets [branch_net $ring_branch] }
foreach gate $entry_gates { lappend clock_nets [get_nets -of_objects $gate] }
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -max_skew $clock_max_skew -clone_clock_gates

# The tree on clk_fh took the entry gates' branch as a sink: it goes back to
# the port's net, ahead of the tree.
set fh_gates_feed [lindex $fh_gates_branch 0]
$fh_gates_feed disconnect
$fh_gates_feed connect $fh_net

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

# SRAM clock buffers
# Each SRAM takes a buffer at its pin, below its branch's last buffer, where
# the delay cells go.
set ring_sram_pins [dict create]
foreach pin $sram_pins {
    regexp {^u_ring(\d)/} [string map {\\ {}} [[$pin getInst] getName]] -> ring
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set sta_pin [get_pins [string map {\\ {}} [$pin getName /]]]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sta_pin -location [list $x $y] \
        -buffer_name clock_macro -net_name clock_macro
    dict lappend ring_sram_pins $ring $sta_pin
}
estimate_parasitics -placement

# The divided registers of each branch, by their clock pins
proc registers_behind {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}
# At most 400 of them, evenly drawn, stand for a branch's mean.
proc sta_registers {iterms} {
    set step [expr {max(1, [llength $iterms] / 400)}]
    set drawn {}
    for {set index 0} {$index < [llength $iterms]} {incr index $step} { lappend drawn [lindex $iterms $index] }
    sta_pins $drawn
}
set div2_east_registers [registers_behind [$block findNet [get_full_name [branch_net $div2_branch]]]]
set div2_west_registers [registers_behind [$block findNet [get_full_name [branch_net $div2_west_branch]]]]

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
foreach pins [list $west_pins $east_pins] column {west east} {
    delay_loads $pins [expr {$target - $partition_latency}] [list sample_mean clk_core [sta_pins $pins]] \
        "the $column partition pins"
}
# The delay cells stand in front of each branch's last buffer, among its
# sinks, where the rows have room, and not in the crowd at the root.
proc branch_end {branch} {
    list [input_of [lindex $branch 1]]
}
delay_tree clk_core [branch_end $ungated_branch] $target
# The gated clock's mean counts the divider flops as well, so its branch is
# measured at its own registers.
set gated_registers [registers_behind [$block findNet [get_full_name [branch_net $gated_branch]]]]
delay_loads [branch_end $gated_branch] $target [list sample_mean clk_core_gated [sta_registers $gated_registers]] \
    clk_core_gated
dict for {ring ring_branch} $ring_branches {
    delay_loads [branch_end $ring_branch] [expr {$target - $ring_clock_lead}] \
        [list sample_mean clk_core_gated [dict get $ring_sram_pins $ring]] "ring $ring SRAMs"
}
delay_loads [branch_end $div2_branch] $target [list sample_mean clk_div2 [sta_registers $div2_east_registers]] \
    "clk_div2 east"
delay_loads [branch_end $div2_west_branch] $target [list sample_mean clk_div2 [sta_registers $div2_west_registers]] \
    "clk_div2 west"
delay_tree clk_div4 [branch_end $div4_branch] $target
delay_loads [branch_end $gates_branch] $target [list entry_mean clk_div2] "clk_div2 entries"
if {[llength $split_pins]} {
    delay_loads [branch_end $split_branch] $target \
        [list sample_mean clk_div2_gate_entries [sta_registers $split_registers]] "clk_div2 split slices"
}

# clk_fh, with its entry gates
set fh_gates_end [branch_end $fh_gates_branch]
set fh_target [expr {max([clock_mean clk_fh], [entry_mean clk_fh])}]
set fh_loads {}
foreach iterm [net_loads $fh_net] {
    if {$iterm ne $fh_gates_feed} { lappend fh_loads $iterm }
}
set core_delay_cell $clock_delay_cell
set clock_delay_cell $fh_delay_cell
delay_tree clk_fh $fh_loads $fh_target
delay_loads $fh_gates_end $fh_target [list entry_mean clk_fh] "clk_fh entries"
set clock_delay_cell $core_delay_cell

balance_shift_inputs $gated

# The whole clock network, from the ports and the root's cells through
# every buffer, inverter and gate down to the register pins, is kept from
# repair: buffers that repair put on a tree after it was balanced would
# shift its insertion, and the hand-placed trunk and delay cells stay.
set clock_nets_kept [dict create]
set clock_cells {}
set queue [list [$block findNet clk_core] $fh_net [$block findNet hclk]]
foreach inst $root_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne ""} { lappend queue [$iterm getNet] }
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets_kept $net]} continue
    $net setDoNotTouch 1
    dict set clock_nets_kept $net 1
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
        if {[string match divider_data* [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend clock_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne ""} { lappend queue [$output getNet] }
        }
    }
}
puts "clock tree: [dict size $clock_nets_kept] clock nets kept from repair"
global_connect
detailed_placement

# Once legal, the clock cells stay where they are: repair buffers placed
# later must not push them off their branches.
foreach inst $clock_cells { $inst setPlacementStatus FIRM }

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

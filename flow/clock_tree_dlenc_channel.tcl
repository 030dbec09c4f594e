# dlenc_channel clock trees: the clock root at the clock pin, a tree on each
# clock net, dividers and SRAMs hung on after, every tree at one insertion
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_common.tcl
load_stage 3_4_detail_place 1 {slow fast}

set block [ord::get_db_block]

# clock root at the clock pin
# The root gate, the divider flops and their buffers and muxes stand
# together just inside the clock pin, from which every tree starts.
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$pin_box yMax] + round($clock_root_inset * 1000)}]
set root_cells [clock_root_cells]
place_clock_root $root_cells [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the tree here and are hung
# on a register leaf after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}

# ungated registers
# The few registers on the ungated clock get a buffer of their own at the
# root, so that the root gate sits alone on the port's net and no tree is
# built between the pin and the gate.
set gate_clock [[$block findInst "u_clock_root\\/u_root_gate\\/u_icg"] findITerm CLK]
set ungated {}
foreach iterm [net_loads [$block findNet clk_core]] {
    if {$iterm ne $gate_clock} { lappend ungated [get_pins [string map {\\ {}} [$iterm getName /]]] }
}
set ungated_buffer [insert_buffer -buffer_cell $ungated_clock_buffer -load_pins $ungated \
    -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] \
    -buffer_name clock_ungated -net_name clock_ungated]
detailed_placement

# trees
# One tree on each clock net: the ungated branch, the root gate's output and
# the two divided clocks behind their muxes.
estimate_parasitics -placement
set gated_net [root_net u_clock_root/u_root_gate/u_icg/GCLK]
set gated [$block findNet [get_full_name $gated_net]]
set root_pins [pins_on_net $root_cells $gated]
set clock_nets [list [get_nets -of_objects [get_pins [get_full_name $ungated_buffer]/Y]] $gated_net \
    [root_net u_clock_root/u_div2_mux/*/Y] [root_net u_clock_root/u_div4_mux/*/Y]]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -max_skew $clock_max_skew

# dividers at the root
# The divider flops and the shift-mode mux inputs come off the gated tree
# and sit on the root gate's own output, so the divided trees start one
# tree earlier and can be matched to the gated tree.
foreach iterm $root_pins {
    $iterm disconnect
    $iterm connect $gated
}

# insertion
# Every clock of the level reaches its registers at the latest tree's mean
# arrival: delay cells go in at the root of each earlier tree, and in front
# of the ungated clk_core registers.
set ::clock_tree_built 1
read_timing

# SRAMs on the register tree
# Each SRAM clock pin gets a leaf buffer of its own, driven from the level
# above the leaf of its nearest register, so it is clocked with the
# registers without loading their leaves.
set gated_registers [dict keys [clock_arrivals clk_core_gated slow]]
foreach pin $sram_pins {
    hang_macro_clock $pin $gated_registers $sram_clock_buffer
}
estimate_parasitics -placement
set means [dict create]
foreach clock {clk_core_gated clk_div2 clk_div4} { dict set means $clock [clock_mean $clock] }
set target [tcl::mathfunc::max {*}[dict values $means]]
set gated_loads {}
foreach iterm [net_loads $gated] {
    if {$iterm ni $root_pins} { lappend gated_loads $iterm }
}
delay_tree clk_core_gated $gated_loads $target
foreach clock {clk_div2 clk_div4} mux {u_div2_mux u_div4_mux} {
    set net [$block findNet [get_full_name [root_net u_clock_root/$mux/*/Y]]]
    delay_tree $clock [net_loads $net] $target
}
set ungated [lmap pin [dict keys [clock_arrivals clk_core slow]] { odb_pin $pin }]
delay_tree clk_core $ungated $target
# The last delay cell in front of the ungated registers drives them all,
# scan_end_7 by its scan port among them, and read 60.2 ps of clock slew at
# the typical corner against the 60 ps limit (run S20), so it takes the
# ungated branch's buffer.
set ungated_driver [[[[lindex $ungated 0] getNet] getFirstOutput] getInst]
if {[[$ungated_driver getMaster] getName] eq $clock_delay_cell} {
    $ungated_driver setDoNotTouch 0
    if {![$ungated_driver swapMaster [[ord::get_db] findMaster $ungated_clock_buffer]]} {
        error "clock tree: [$ungated_driver getName] does not take $ungated_clock_buffer"
    }
    puts "clock tree: [$ungated_driver getName] drives the ungated registers as $ungated_clock_buffer"
}

balance_shift_inputs $gated

global_connect
detailed_placement
estimate_parasitics -placement
read_timing
report_clock_trees $build/4_1_clock_tree.clocks.rpt

# repair at both corners
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_trees $build/4_1_clock_tree.clocks.rpt
report_stage 4_1_clock_tree
save_stage 4_1_clock_tree

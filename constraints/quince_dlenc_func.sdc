# quince_dlenc, functional mode (ps, fF)

# clk_core and the root gate
create_clock -name clk_core -period 904.2245 [get_ports clk_core]

# The gated clock starts at the root gate's output, so the divided clocks take
# their latency through the gate and never through its enable register.
create_generated_clock -name clk_core_gated -combinational \
    -source [get_ports clk_core] \
    [get_pins u_clock_root/u_root_gate/u_icg/GCLK]

# clk_div2, on the buffer behind div2_reg
create_generated_clock -name clk_div2 -divide_by 2 \
    -source [get_pins u_clock_root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated \
    [get_pins u_clock_root/u_div2_buf/u_buf/Y]

# clk_div4, on the buffer behind div4_reg; its rises fall on clk_div2 rises
create_generated_clock -name clk_div4 -divide_by 4 \
    -source [get_pins u_clock_root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated \
    [get_pins u_clock_root/u_div4_buf/u_buf/Y]

# The divider muxes are built with a consensus term, through which the timer
# still sees clk_core_gated pass while test_mode is 0. It is stopped at their
# outputs, so each divided register sees its own clock alone.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core_gated] \
    [get_pins {u_clock_root/u_div2_mux/*/Y u_clock_root/u_div4_mux/*/Y}]

# MAC side and AHB clocks, both asynchronous to clk_core
create_clock -name clk_fh -period 2560 [get_ports clk_fh]
create_clock -name hclk -period 5000 [get_ports hclk]

# FIFO entry clocks
# Each FIFO entry has its own clock gates on the write clock. One generated
# clock for each write clock, on all of its gates' outputs, makes each layout
# tool propagate the write clock to the entry registers and build their
# trees. A clock for every gate (48 when each entry had one) kept the
# sign-off timer busy for over an hour, so the gates of one write clock share
# one name.
create_generated_clock -name clk_fh_gate_entries -combinational \
    -source [get_ports clk_fh] \
    [get_pins {u_ingress*/u_fifo/entries*.u_gate/u_icg/GCLK}]
create_generated_clock -name clk_div2_gate_entries -combinational \
    -source [get_pins u_clock_root/u_div2_buf/u_buf/Y] -master_clock clk_div2 \
    [get_pins {u_egress*/u_fifo/entries*.u_gate/u_icg/GCLK}]

# uncertainty
set_clock_uncertainty -setup 27.13 [get_clocks {clk_core clk_core_gated}]
set_clock_uncertainty -setup 54.26 [get_clocks clk_div2*]
set_clock_uncertainty -setup 108.51 [get_clocks clk_div4]
set_clock_uncertainty -setup 76.8 [get_clocks clk_fh*]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Held low in functional mode: the root gates follow clk_enable, the divider
# muxes pass the divided clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Held low in functional mode, so the flops capture their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# scan inputs
# With scan_en held at 0 every scan flop's mux passes D, but the cells'
# Liberty keeps the setup check at SI with no condition on SE, and the
# partition's model keeps the setup arcs of its scan_in pins whatever
# scan_en is. Functional mode ends no setup path at these pins; their hold
# stays, and shift mode times them in full. The final netlists' equivalence
# with the RTL in this mode (scan_en and test_mode held at 0, signoff-scripts)
# shows that neither has an effect. The exception stands where the
# partitions are timing models. A flat session (check-flat-timing) times
# every register path of the core family with none, scan stitching included.
# The FIFO entries' registers keep their SI checks: the entries' gated
# clocks reach no other register, and their only paths inside those clocks
# are the scan stitching, which the exception would leave untimed.
if {[llength [get_lib_cells -quiet */dlenc_channel]]} {
    set scan_inputs [get_pins {u_ch*/scan_in[*]}]
    foreach pin [get_pins -quiet -hierarchical */SI] {
        if {![string match */u_fifo/entries* [get_full_name $pin]]} { lappend scan_inputs $pin }
    }
    set_false_path -setup -to $scan_inputs
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ingress on clk_fh
set fh [at_mean_arrival clk_fh]
set ingress_in [get_ports {ing_valid[*] ing_data[*] ing_last[*]}]
set_input_delay {*}$fh -max 1150 $ingress_in
set_input_delay {*}$fh -min 0 $ingress_in
set_output_delay {*}$fh -max 1020 [get_ports {ing_ready[*]}]
set_output_delay {*}$fh -min 0 [get_ports {ing_ready[*]}]

# egress on clk_fh
set egress_out [get_ports {egr*_valid egr*_data[*] egr*_last}]
set_output_delay {*}$fh -max 1280 $egress_out
set_output_delay {*}$fh -min 0 $egress_out
set_input_delay {*}$fh -max 1020 [get_ports {egr*_ready}]
set_input_delay {*}$fh -min 0 [get_ports {egr*_ready}]

# AHB-Lite on hclk; hresetn counts with the bus
set ahb [at_mean_arrival hclk]
set ahb_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*] hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb -max 2250 $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max 2000 $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# resets and test controls, half of their own clock's period
set_input_delay {*}$fh -max 1280 [get_ports fh_rst_n]
set_input_delay {*}$fh -min 0 [get_ports fh_rst_n]
set core [at_mean_arrival clk_core]
set core_in [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core -max 452.112 $core_in
set_input_delay {*}$core -min 0 $core_in

# scan ports, each against the clock of its chain
# Ports 0 to 31 lead to the partitions, whose chains all run on the clk_core
# family. The top's own chains take the rest, each port half of its chain
# clock's period.
source [file join [file dirname [info script]] quince_dlenc_scan.tcl]
set partition_scan_in {}
set partition_scan_out {}
for {set index 0} {$index < $scan_partition_ports} {incr index} {
    lappend partition_scan_in "scan_in\[$index\]"
    lappend partition_scan_out "scan_out\[$index\]"
}
set_input_delay {*}$core -max 452.112 [get_ports $partition_scan_in]
set_input_delay {*}$core -min 0 [get_ports $partition_scan_in]
set_output_delay {*}$core -max 452.112 [get_ports $partition_scan_out]
set_output_delay {*}$core -min 0 [get_ports $partition_scan_out]
# Periods are written out, because the sign-off's timer gives no period
# property in its sessions.
set clock_period {clk_core 904.2245 clk_core_gated 904.2245 clk_div2 1808.449 clk_div4 3616.898 clk_fh 2560 hclk 5000}
set references [dict create]
foreach domain [lsort -unique $scan_port_domains] {
    dict set references $domain [at_mean_arrival $domain]
}
set index $scan_partition_ports
foreach domain $scan_port_domains {
    set reference [dict get $references $domain]
    set half [expr {[dict get $clock_period $domain] / 2}]
    set_input_delay {*}$reference -max $half [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$reference -max $half [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$index\]"]
    incr index
}

# partition links
# A partition's timing model relates each of its pins to its clk_core pin,
# but the link registers behind them run on the partition's own divided
# clocks, in phase with the top's (check-divider-phase). The model thus gives
# a grid link one core period where its clk_div2 registers have two, and a
# distributor link one where its clk_div4 registers have four. These
# multicycles put back the registers' own edges: setup over the divided
# period, hold at the common edge. They stand only where the partitions are
# timing models. A flat session times the real registers with no exception,
# and check-flat-timing fails if a link's launch or capture clock changes.
if {[llength [get_lib_cells -quiet */dlenc_channel]]} {
    # grid link, clk_div2 to clk_div2, and distributor ready, clk_div4 to
    # clk_div4: a partition launches nothing else that the top captures on
    # those clocks (its scan outputs go to the top's ports)
    set partition_clocks [get_pins u_ch*/clk_core]
    set_multicycle_path 2 -setup -start -from $partition_clocks -to [get_clocks clk_div2]
    set_multicycle_path 1 -hold -start -from $partition_clocks -to [get_clocks clk_div2]
    set_multicycle_path 4 -setup -start -from $partition_clocks -to [get_clocks clk_div4]
    set_multicycle_path 3 -hold -start -from $partition_clocks -to [get_clocks clk_div4]
    # distributor link, clk_div4 to clk_div4
    set dist_in [get_pins {u_ch*/dist_valid u_ch*/dist_data[*] u_ch*/dist_last}]
    set_multicycle_path 4 -setup -end -from [get_clocks clk_div4] -to $dist_in
    set_multicycle_path 3 -hold -end -from [get_clocks clk_div4] -to $dist_in
}

# asynchronous crossings
# Every exception below bounds a path between unrelated clocks that ends at a
# synchronizer's first stage, or reads FIFO storage or shadow registers that a
# handshake keeps still while they are read. Only wire and cell delay counts,
# up to the shorter period of the two clocks, so Gray pointer bits arrive
# within one period of each other and stored data settles before the pointer
# or request that releases it is seen. Hold does not apply between unrelated
# clocks. None of them stands among clk_core, clk_div2 and clk_div4.
set ingress_read_sync [get_pins {u_ingress*/u_fifo/g_wr_ptr_sync*/stage1_reg*/D u_ingress*/u_fifo/u_wr_rst_sync/stage1_reg*/D}]
# The storage patterns name the word registers alone. The entry gates' clock
# pins are no start points, and the timer drops a gate's enable check once its
# clock pin stands in an exception's -from list.
set ingress_storage [get_pins {u_ingress*/u_fifo/entries*.word*/CLK}]
set ingress_write_sync [get_pins {u_ingress*/u_fifo/g_rd_ptr_sync*/stage1_reg*/D u_ingress*/u_fifo/u_rd_rst_sync/stage1_reg*/D u_ingress*/u_fifo/u_rd_active_sync/stage1_reg*/D}]
set egress_read_sync [get_pins {u_egress*/u_fifo/g_wr_ptr_sync*/stage1_reg*/D u_egress*/u_fifo/u_wr_rst_sync/stage1_reg*/D}]
set egress_storage [get_pins {u_egress*/u_fifo/entries*.word*/CLK}]
set egress_write_sync [get_pins {u_egress*/u_fifo/g_rd_ptr_sync*/stage1_reg*/D u_egress*/u_fifo/u_rd_rst_sync/stage1_reg*/D u_egress*/u_fifo/u_rd_active_sync/stage1_reg*/D}]
set wake_sync [get_pins {u_wake_sync/stage1_reg*/D}]
set config_sync [get_pins {u_regs/u_request_sync/stage1_reg*/D}]
set config_shadow [get_pins {u_regs/shadow_gate*/CLK u_regs/shadow_offset*/CLK}]
set status_sync [get_pins {u_regs/u_ack_sync/stage1_reg*/D u_regs/g_status*/stage1_reg*/D u_regs/u_gates_sync/stage1_reg*/D u_regs/u_core_sync/stage1_reg*/D}]

# ingress write pointer and write reset, clk_fh to clk_div4
set_max_delay 2560 -ignore_clock_latency -from [get_clocks clk_fh] -to $ingress_read_sync
set_false_path -hold -from [get_clocks clk_fh] -to $ingress_read_sync
# ingress storage, read on clk_div4 behind the write pointer
set_max_delay 2560 -ignore_clock_latency -from $ingress_storage -to [get_clocks clk_div4]
set_false_path -hold -from $ingress_storage -to [get_clocks clk_div4]
# ingress read pointer, read reset and read activity, to clk_fh
set_max_delay 2560 -ignore_clock_latency -from [get_clocks {clk_core clk_div4}] -to $ingress_write_sync
set_false_path -hold -from [get_clocks {clk_core clk_div4}] -to $ingress_write_sync

# egress write pointer and write reset, clk_div2 to clk_fh
set_max_delay 1808.449 -ignore_clock_latency -from [get_clocks {clk_core clk_div2}] -to $egress_read_sync
set_false_path -hold -from [get_clocks {clk_core clk_div2}] -to $egress_read_sync
# egress storage, read on clk_fh behind the write pointer, straight to the egress ports
set_max_delay 1808.449 -ignore_clock_latency -from $egress_storage -to [get_clocks clk_fh]
set_false_path -hold -from $egress_storage -to [get_clocks clk_fh]
# egress read pointer, read reset and read activity, clk_fh to clk_div2
set_max_delay 1808.449 -ignore_clock_latency -from [get_clocks clk_fh] -to $egress_write_sync
set_false_path -hold -from [get_clocks clk_fh] -to $egress_write_sync

# ingress activity that wakes the root gates, clk_fh to clk_core
set_max_delay 904.2245 -ignore_clock_latency -from [get_clocks clk_fh] -to $wake_sync
set_false_path -hold -from [get_clocks clk_fh] -to $wake_sync

# configuration request, hclk to clk_core
set_max_delay 904.2245 -ignore_clock_latency -from [get_clocks hclk] -to $config_sync
set_false_path -hold -from [get_clocks hclk] -to $config_sync
# shadow registers, still from load until the acknowledge returns
set_max_delay 904.2245 -ignore_clock_latency -from $config_shadow -to [get_clocks clk_core]
set_false_path -hold -from $config_shadow -to [get_clocks clk_core]
# acknowledge, channel idle, root gate, underrun status and the core logic
# reset that masks STATUS, to hclk
set_max_delay 904.2245 -ignore_clock_latency -from [get_clocks {clk_core clk_div2}] -to $status_sync
set_false_path -hold -from [get_clocks {clk_core clk_div2}] -to $status_sync

# rst_n enters clk_fh at the first flop of its clk_fh synchronizer and at
# each port's port_open flop, which samples both reset pins and gates
# ing_ready or the egress valid and last. Its input delay counts against clk_core, so the
# path is asynchronous to clk_fh. A late arrival only moves the drop of a
# port or of the FIFO reset to the next clk_fh edge, and the bound of one
# clk_fh period keeps the two within an edge of each other. port_open's own
# paths to the ports are clk_fh paths and keep their output budgets.
set_max_delay 2560 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_fh]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk_fh]
# fh_rst_n clears the core logic reset at once, through its clk_core
# synchronizer; bounded by its own clk_fh period, as its port budget is half of it
set_max_delay 2560 -ignore_clock_latency -from [get_ports fh_rst_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports fh_rst_n] -to [get_clocks clk_core]

# quince_dlenc, scan shift mode (ps, fF)

# clk_core and the root gate
# Shift runs at 200 MHz on every clock port.
create_clock -name clk_core -period 5000 [get_ports clk_core]

# The gated clock starts at the root gate's output, which test_mode holds
# open, as in functional mode.
create_generated_clock -name clk_core_gated -combinational \
    -source [get_ports clk_core] \
    [get_pins u_clock_root/u_root_gate/u_icg/GCLK]

# No divided clock is created: test_mode selects clk_core_gated at both
# divider muxes, so the divided registers shift on the gated core clock.

# MAC side and AHB clocks
create_clock -name clk_fh -period 5000 [get_ports clk_fh]
create_clock -name hclk -period 5000 [get_ports hclk]

# FIFO entry gates
# As in functional mode, one generated clock on the outputs of each write
# clock's entry gates carries that clock through them. Shift holds the gates'
# test enable high, and without these clocks the timer passes no edge through
# them, so the entries would launch unclocked.
create_generated_clock -name clk_fh_gate_entries -combinational \
    -source [get_ports clk_fh] \
    [get_pins {u_ingress*/u_fifo/entries*.u_gate/u_icg/GCLK}]
create_generated_clock -name clk_core_gate_entries -combinational \
    -source [get_pins u_clock_root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated \
    [get_pins {u_egress*/u_fifo/entries*.u_gate/u_icg/GCLK}]

# uncertainty
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Held high in shift: the root gates are open, the divider muxes select
# clk_core_gated and the clk_core and hclk reset synchronizers pass their
# reset through.
set_case_analysis 1 [get_ports test_mode]
# Held high in shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The scan protocol holds every reset port inactive while shifting. The
# synchronizers' test bypass would otherwise carry rst_n, fh_rst_n and hresetn
# straight to the clk_core and hclk registers' resets and to hreadyout, which
# no shift cycle uses.
set_case_analysis 1 [get_ports {rst_n fh_rst_n hresetn}]

# divider outputs
# With test_mode held, each divider mux passes clk_core_gated whatever its
# divided input does (check-clock-mux proves it on the netlists). The dividers
# still toggle in shift, and a timer that infers clock-gating checks on
# compound gates takes the divided input for an enable of clk_core_gated and
# asks for a hold check it cannot meet, so the divided inputs are cut.
set_disable_timing [get_cells {u_clock_root/u_div2_buf/u_buf u_clock_root/u_div4_buf/u_buf}]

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
# Every port gets half of the shift period against its own clock.
source /opt/signoff/sdc.tcl

# ingress and egress on clk_fh
set fh [at_mean_arrival clk_fh]
set fh_in [get_ports {ing_valid[*] ing_data[*] ing_last[*] egr*_ready fh_rst_n}]
set fh_out [get_ports {ing_ready[*] egr*_valid egr*_data[*] egr*_last}]
set_input_delay {*}$fh -max 2500 $fh_in
set_input_delay {*}$fh -min 0 $fh_in
set_output_delay {*}$fh -max 2500 $fh_out
set_output_delay {*}$fh -min 0 $fh_out

# AHB-Lite on hclk
set ahb [at_mean_arrival hclk]
set ahb_in [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*] hresetn}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$ahb -max 2500 $ahb_in
set_input_delay {*}$ahb -min 0 $ahb_in
set_output_delay {*}$ahb -max 2500 $ahb_out
set_output_delay {*}$ahb -min 0 $ahb_out

# reset and test controls on clk_core
# The resets keep their delays although case analysis holds them in shift.
set core [at_mean_arrival clk_core]
set core_in [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in

# scan ports, each against the clock of its chain; the divided chains shift
# on clk_core_gated, so their ports count against clk_core
source [file join [file dirname [info script]] quince_dlenc_scan.tcl]
set shift_clocks {clk_div2 clk_core clk_div4 clk_core clk_core clk_core clk_fh clk_fh hclk hclk}
set references [dict create]
foreach clock {clk_core clk_fh hclk} {
    dict set references $clock [at_mean_arrival $clock]
}
set index 0
foreach domain [concat [lrepeat $scan_partition_ports clk_core] $scan_port_domains] {
    set reference [dict get $references [dict get $shift_clocks $domain]]
    set_input_delay {*}$reference -max 2500 [get_ports "scan_in\[$index\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$index\]"]
    set_output_delay {*}$reference -max 2500 [get_ports "scan_out\[$index\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$index\]"]
    incr index
}

# asynchronous crossings
# Every exception below bounds a path between unrelated clocks that ends at a
# synchronizer's first stage, or reads FIFO storage or shadow registers that a
# handshake keeps still while they are read. Only wire and cell delay counts,
# up to the shorter period of the two clocks, so Gray pointer bits arrive
# within one period of each other and stored data settles before the pointer
# or request that releases it is seen. Hold does not apply between unrelated
# clocks. The bounds are those of functional mode, as the wires are the same.
# In shift the divided registers run on clk_core_gated.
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

# ingress write pointer and write reset, clk_fh to the divided side
set_max_delay 2560 -ignore_clock_latency -from [get_clocks clk_fh] -to $ingress_read_sync
set_false_path -hold -from [get_clocks clk_fh] -to $ingress_read_sync
# ingress storage, read on the divided side behind the write pointer
set_max_delay 2560 -ignore_clock_latency -from $ingress_storage -to [get_clocks clk_core_gated]
set_false_path -hold -from $ingress_storage -to [get_clocks clk_core_gated]
# ingress read pointer, read reset and read activity, to clk_fh
set_max_delay 2560 -ignore_clock_latency -from [get_clocks {clk_core clk_core_gated}] -to $ingress_write_sync
set_false_path -hold -from [get_clocks {clk_core clk_core_gated}] -to $ingress_write_sync

# egress write pointer and write reset, divided side to clk_fh
set_max_delay 1808.449 -ignore_clock_latency -from [get_clocks {clk_core clk_core_gated}] -to $egress_read_sync
set_false_path -hold -from [get_clocks {clk_core clk_core_gated}] -to $egress_read_sync
# egress storage, read on clk_fh behind the write pointer, straight to the egress ports
# The ports' budget in shift is half the shift period, more than the
# functional bound of one div2 period, so the bound here is the shift period,
# as for the other port paths.
set_max_delay 5000 -ignore_clock_latency -from $egress_storage -to [get_clocks clk_fh]
set_false_path -hold -from $egress_storage -to [get_clocks clk_fh]
# egress read pointer, read reset and read activity, clk_fh to the divided side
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
set_max_delay 904.2245 -ignore_clock_latency -from [get_clocks {clk_core clk_core_gated}] -to $status_sync
set_false_path -hold -from [get_clocks {clk_core clk_core_gated}] -to $status_sync

# Flat scan shift mode: each partition's clocks, read after quince_dlenc_shift.sdc (ps, fF)

# As in dlenc_channel_shift.sdc, each copy gets only its gated core clock,
# because test_mode selects it at both divider muxes.
foreach copy {u_ch0 u_ch1 u_ch2 u_ch3} {
    set suffix [string range $copy 2 end]

    # clk_core and the root gate, held open by test_mode
    create_generated_clock -name clk_core_gated_$suffix -combinational \
        -source [get_ports clk_core] \
        [get_pins $copy/u_clock_root/u_root_gate/u_icg/GCLK]

    # divider outputs, cut as in dlenc_channel_shift.sdc
    set_disable_timing [get_cells [list $copy/u_clock_root/u_div2_buf/u_buf $copy/u_clock_root/u_div4_buf/u_buf]]

    # uncertainty
    set_clock_uncertainty -setup 150 [get_clocks clk_core_gated_$suffix]
    set_clock_uncertainty -hold 8 [get_clocks clk_core_gated_$suffix]
}

# derates, as in the top's constraints
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Flat functional mode: each partition's clocks, read after quince_dlenc_func.sdc (ps, fF)

# In a flat session the partitions are timed through their own clock roots, so
# every copy gets the generated clocks that dlenc_channel_func.sdc gives it
# alone. Names keep the family prefix and add the copy.
foreach copy {u_ch0 u_ch1 u_ch2 u_ch3} {
    set suffix [string range $copy 2 end]
    set root $copy/u_clock_root

    # clk_core and the root gate
    create_generated_clock -name clk_core_gated_$suffix -combinational \
        -source [get_ports clk_core] \
        [get_pins $root/u_root_gate/u_icg/GCLK]

    # clk_div2, on the buffer behind div2_reg
    create_generated_clock -name clk_div2_$suffix -divide_by 2 \
        -source [get_pins $root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated_$suffix \
        [get_pins $root/u_div2_buf/u_buf/Y]

    # clk_div4, on the buffer behind div4_reg; its rises fall on clk_div2 rises
    create_generated_clock -name clk_div4_$suffix -divide_by 4 \
        -source [get_pins $root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated_$suffix \
        [get_pins $root/u_div4_buf/u_buf/Y]

    # The divider muxes pass clk_core_gated through their consensus term while
    # test_mode is 0, as at the top, so it is stopped at their outputs.
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_core_gated_$suffix] \
        [get_pins [list $root/u_div2_mux/*/Y $root/u_div4_mux/*/Y]]

    # uncertainty, as for the top's clocks of each family
    set_clock_uncertainty -setup 27.13 [get_clocks clk_core_gated_$suffix]
    set_clock_uncertainty -setup 54.26 [get_clocks clk_div2_$suffix]
    set_clock_uncertainty -setup 108.51 [get_clocks clk_div4_$suffix]
    set_clock_uncertainty -hold 8 [get_clocks [list clk_core_gated_$suffix clk_div2_$suffix clk_div4_$suffix]]
}

# derates
# The top's derates already cover every cell of the flat design. They are
# given again so that this file holds whatever the partitions' clocks rely on.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

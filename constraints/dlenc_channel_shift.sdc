# dlenc_channel, scan shift mode (ps, fF)

# clk_core and the root gate
# Shift runs at 200 MHz on the clock port.
create_clock -name clk_core -period 5000 [get_ports clk_core]

# The gated clock starts at the root gate's output, which test_mode holds
# open, as in functional mode.
create_generated_clock -name clk_core_gated -combinational \
    -source [get_ports clk_core] \
    [get_pins u_clock_root/u_root_gate/u_icg/GCLK]

# No divided clock is created: test_mode selects clk_core_gated at both
# divider muxes, so every register shifts on the gated core clock.

# uncertainty
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Held high in shift: the root gate is open and the divider muxes select
# clk_core_gated.
set_case_analysis 1 [get_ports test_mode]
# Held high in shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# core_rst_n is no reset port here: the top drives it from a scan register,
# so it shifts with the top's chain and stays free.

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
# Every register runs on clk_core or its gated copy in shift, so every port
# counts against clk_core, with half of the shift period on each side.
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$core -max 2500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 2500 $outputs
set_output_delay {*}$core -min 0 $outputs

# dlenc_channel layout settings

# floorplan
set utilization 0.53
set aspect 0.5
set core_margin 2.16
set signal_layers M2-M5
set clock_layers M4-M5
set macro_channel 10.0
set macro_halo 1.08
set tap_distance 25

# pins, on the south edge, which faces the top's spine
set pin_layer M5
set dist_pins_span {0.05 0.45}
set grid_pins_span {0.50 0.98}

# scan
set scan_chains 8
set scan_first_port 0
# chains per clock domain, in port order
set scan_domains {clk_core_gated 5 clk_div2 1 clk_div4 1 clk_core 1}
set chain_limit 1000
set scan_exclude {*div2_reg* *div4_reg*}
set sync_first_stage {*stage1_reg*}

# placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

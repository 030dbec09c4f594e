# quince_dlenc layout settings

# floorplan, west to east: input strip, two columns of partitions around the
# spine, the ring SRAMs, the egress strip
set core_margin 2.16
set west_strip 40.0
set east_strip 40.0
set spine 40.0
set partition_channel 12.0
set partition_halo 1.08
# Partitions snap to 0.432 um, a common multiple of the site width and the M5
# track pitch, so that their M5 pins and straps land on the top's tracks.
set partition_grid 0.432
set macro_channel 10.0
set macro_pair_gap 4.32
set macro_halo 1.08
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25

# pins: ingress, AHB, clocks, resets and test on the west edge, egress east
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# scan: the top's own chains on scan_in[47:32]
set scan_chains 16
set scan_first_port 32
# chains per clock domain, in port order; the constraints time scan_in and
# scan_out of each port against its chain's clock
set scan_domains {clk_div2 9 clk_fh 4 clk_div4 1 hclk 1 clk_core 1}
set chain_limit 1000
set scan_exclude {*div2_reg* *div4_reg*}
set sync_first_stage {*stage1_reg*}

# placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

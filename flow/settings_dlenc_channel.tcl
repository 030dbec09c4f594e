# dlenc_channel layout settings

# floorplan
set utilization 0.53
# Release 1.1's outline (168.480 x 84.240 um, 296 rows of core) stays, so
# the top's floorplan and every pin hold. Release 1.5's cells fill 53.05%
# of it at the floorplan, which the utilization check reports against its
# 53% starting figure; a 297th row would move the outline and put grid_ready
# west of the die's middle.
set min_core_rows 296
set max_core_rows 296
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
# Scan ports at the west end, nearest the top's scan ports; clock and control
# pins between the links, where the clock root stands.
set scan_pins_span {0.0 0.05}
set control_pins_span {0.45 0.50}

# scan
# The functional constraints give each chain's clock domain, in port order.
set scan_first_port 0
# scan domain of each clock, first match
set scan_clock_domains {clk_core_gated clk_core_gated clk_core clk_core clk_div2 clk_div2 clk_div4 clk_div4}
set chain_limit 1000
# A chain whose last flop stands over 15 um from its scan_out pin ends on a
# register at the pin.
set scan_end_distance 15.0
set scan_end_cell DFFHQNx1_ASAP7_75t_R
set scan_exclude {*div2_reg* *div4_reg*}
set sync_first_stage {*stage1_reg*}

# placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# spare cells
# A group in each cell of an 8 x 4 grid over the core (cells of 20.5 x
# 20.0 um), about 1% of the placed cells, in regular Vt. The ties come on
# top.
set spare_grid {8 4}
set spare_group {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 DFFHQNx1 1}
set spare_vt R

# clock tree
# Clock wires are estimated on M5, where the router puts their trunks.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set divider_flop_cell DFFHQNx3_ASAP7_75t_SL
set divider_inverter_cell INVx3_ASAP7_75t_SL
set divider_mux_cell OA222x2_ASAP7_75t_SL
set clock_max_skew 30
set clock_root_inset 3.0
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_tolerance 8
set sram_clock_buffer BUFx4_ASAP7_75t_SL
set ungated_clock_buffer BUFx4_ASAP7_75t_SL

# timing repair, in ps
set setup_margin 10
set hold_margin 10

# repairs on routed wires with the coupling of switching neighbours
# (coupled_timing): no super-low-Vt cells, so that the repairs buffer and
# size within the SLVT share; registers may take larger scan flops, since a
# weak flop's output net is what neighbours throw furthest; and a hold
# margin of 2 ps, because the coupled reading already holds what the
# neighbours take.
set coupled_dont_use {*_ASAP7_75t_SL}
set resizable_registers {SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}
set coupled_hold_margin 2

# leakage recovery on the routed layout, in ps: a cell takes a higher Vt
# where it had vt_first_margin over the floor and every path through it
# keeps vt_slack_floor, well clear of the level's worst path; a swap that
# takes hold slack below vt_hold_floor goes back
set vt_slack_floor 80
set vt_hold_floor 30
set vt_first_margin 20
set vt_batch 200

# routing
set route_adjustment 0.25
# Filler and decap cells of every Vt flavour, each row by the flavour of its
# neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

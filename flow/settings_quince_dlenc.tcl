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
# open strip along each SRAM pin edge, inside its halo, beside the fenced
# ring registers
set fence_side_strip 2.16
set signal_layers M2-M7
set clock_layers M4-M7
set tap_distance 25

# power grid: M8 and M9 bump straps, one pair every 21.6 um, which is half
# the bump pitch of 43.2 um
set bump_strap_width 1.6
set bump_strap_spacing 1.6
set bump_strap_pitch 21.6
set bump_strap_offset 5.0

# pins: ingress, AHB, clocks, resets and test on the west edge, egress east
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
# The scan ports of the two middle partitions stand on the north and south
# edges over them, 87 um from their pins across the partition. From the west
# edge the wire ran over 220 um and missed the port budget by up to 81 ps.
# Each entry: partition, edge, first and last port of its chains.
set scan_edge_ports {u_ch1 top 8 15 u_ch3 bottom 24 31}

# scan: the top's own chains from scan_in[32]; the functional constraints
# give each chain's clock domain, in port order
set scan_first_port 32
# scan domain of each clock, first match; the FIFO entry gates' clocks join
# their write clock's chains, and the one gated core register the core chain,
# as shift holds the root gate open
set scan_clock_domains {clk_div2* clk_div2 clk_div4 clk_div4 clk_fh* clk_fh clk_core* clk_core hclk hclk}
set chain_limit 1000
# The dividers and the rings' bank edge flops are not scanned. A core chain
# that took an edge flop ended in the rings, 400 um from its scan_out pin on
# the west edge (u_ring0/core_seen, -48.5 ps at the placement).
set scan_exclude {*div2_reg* *div4_reg* *core_seen*}
set sync_first_stage {*stage1_reg*}

# placement
# At 0.60 the egress strip spilled a few registers of ring 2's FIFO to the
# north edge, 180 um from their ports, and each spilled register made its
# whole slice's clock tree late (entries' skew 146 ps). At 0.72 the strip
# holds them.
set place_density 0.80
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# spare cells
# A group in each cell of a 15 x 5 grid over the core (cells of 41.8 x
# 41.7 um) that the partitions and SRAMs leave room in, about 1% of the own
# placed cells, in regular Vt. The ties come on top.
set spare_grid {15 5}
set spare_group {INVx2 3 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 2 DFFHQNx1 1}
set spare_vt R

# clock tree
# Clock wires are estimated on M7, where the router puts the trunk.
set clock_wire_layer M7
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 30
# Leaves aim at 50 ps of clock slew at the slow corner, which stays under
# the specification's 60 ps at typical and lets a leaf drive more registers,
# so that the wide trees are a level shallower.
set clock_max_slew 50
set divider_flop_cell DFFHQNx3_ASAP7_75t_SL
set divider_inverter_cell INVx3_ASAP7_75t_SL
set divider_mux_cell OA222x2_ASAP7_75t_SL
# Delay cells are the low-Vt flavour, so that the balance on the routed
# wires can make one faster (super-low Vt) or slower (regular Vt) in place.
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_tolerance 8
# egress slices whose registers spread wider or taller take a branch of their
# own, in um. The widest slices that the placer keeps whole span up to 56 um.
# u_egress2's slice 2 of every entry spans 104 to 107 um, in two groups 80 um
# apart, and its registers arrived up to 660.0 ps, 35 ps after any other slice
# (run C3); two of its slices stood 92 um tall in run C5.
set slice_span 80.0
# branches balanced to the partitions' registers on the routed wires, by
# the clock and the branch buffer's name, and the tolerance in ps
set balanced_branches {clk_core {^clock_ungated\d+$} clk_core_gated {^clock_gated\d+$}}
set clock_balance_tolerance 3
# The partitions' registers aim at 524 ps, mean and mid arrival at the slow
# corner in the flow's timing. The flat check read 54.6 ps more than that
# at the latest partition register (u_ch0, C2 run 3 on the divided-clock
# RTL), so this lands near 578 ps against the 580 ps aim. The driver of each
# column of partition pins steps up through these sizes until it is met.
# The west column's driver, which the trunk reaches last, ran out of sizes
# at BUFx6f with 536.0 ps (run S16, flat 582.5 ps); BUFx8 and BUFx12f joined
# the list, and BUFx12f took it to 532.1 ps (flat 578.2 ps, working build).
set partition_register_target 524
set partition_driver_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# clk_fh keeps the super-low-Vt delay cells, as it is not balanced on the
# routed wires: with the low-Vt cell its entry branch overshot by 10 ps, and
# the ingress port hold at the slow corner fell from 19.3 to 5.7 ps.
set fh_delay_cell BUFx2_ASAP7_75t_SL
set sram_master fakeram_256x128
set sram_clock_buffer BUFx4_ASAP7_75t_SL
# Each ring's SRAMs are clocked this far ahead of the divided clock's
# registers, in ps at the slow corner: the link word then stays past the
# banks' 50 ps hold at the fast corner, and the reads on the middle edge gain
# it on their one core period to the readers.
set ring_clock_lead 80
# trunk and branches: buffers at most 80 um apart, the first 10 um from
# the port; the clock root stands in the spine 4 um below the trunk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_step 80.0
set trunk_port_inset 10.0
set trunk_root_offset 4.0

# timing repair, in ps
# A hold margin of 25 ps put 17,000 hold buffers into the tree stage and
# 26,000 more at global route, which then overflowed (run T8), so it stays
# at 10.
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
# The partitions' scan and idle pins set the top's worst shift paths
# (run S11), and shift is not timed in the flow, so their cones keep
# their flavour.
set vt_keep_pins {u_ch*/scan_in* u_ch*/scan_out* u_ch*/chan_idle}

# routing
set route_adjustment 0.25
# Ports that the functional constraints hold by case analysis. Their trees
# span the die, and with no slew on them sign-off found 480 ps on a
# test_mode branch over the spine (limit 320 ps at SS), so the last repair
# of slew at global route frees them.
set held_ports {test_mode scan_en}
# Filler and decap cells of every Vt flavour, each row by the flavour of its
# neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

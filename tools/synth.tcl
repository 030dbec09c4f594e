# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR
lassign $argv level out_dir
set platform $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# sources
# The level's design file lists its RTL; until it exists, a plain list in flow/.
set design_file [expr {$level eq "quince_dlenc" ? "design.json" : "designs/$level.json"}]
if {[file exists $design_file]} {
    set channel [open $design_file]
    set text [read $channel]
    close $channel
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
        error "$design_file has no files list"
    }
    set sources [regexp -all -inline {[^\s",]+} $listed]
} else {
    set channel [open flow/$level.files]
    set sources {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} { lappend sources $line }
    }
    close $channel
}
foreach source $sources {
    if {![file exists $source]} { error "missing source $source" }
}

# libraries
# Slow corner, all three Vt flavours. The SRAM views come last, because the
# first file sets the time unit (ps).
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$stamp
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# The top takes the partition as a black box, timed by the placed partition's
# view once that exists.
set rtl_options [list -top $level]
if {$level eq "quince_dlenc"} {
    lappend rtl_options -blackbox dlenc_channel
    if {[info exists ::env(CHANNEL_VIEWS)] && [file exists $::env(CHANNEL_VIEWS)/dlenc_channel_slow.lib]} {
        read_liberty $::env(CHANNEL_VIEWS)/dlenc_channel_slow.lib
    }
}

# cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps for
# SDFH. Scan flops and clock gates stay barred for mapping; those that the RTL
# instantiates are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# registers
# Registers keep their names and polarity, so the sign-off's RTL check and the
# equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# names
# Flat names keep the slash, since the constraints name leaf pins by their
# full path. The clock muxes stay modules, so their cells carry the mux's path.
set_flatten_separator /
set_keep_hierarchy clock_mux

read_rtl {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Synthesis does not carry test_mode's case analysis through the clock muxes,
# so clk_core_gated would also reach the divided registers and set their
# period. The divided clocks are given again on the mux outputs, which stops
# the gated clock there (synthesis only).
foreach name {div2 div4} by {2 4} {
    set mux_out [get_pins -quiet u_clock_root/u_${name}_mux/clk_out]
    if {![llength $mux_out]} { error "no clock mux u_clock_root/u_${name}_mux" }
    create_generated_clock -name clk_$name -add -divide_by $by \
        -source [get_pins u_clock_root/u_root_gate/u_icg/GCLK] -master_clock clk_core_gated $mux_out
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

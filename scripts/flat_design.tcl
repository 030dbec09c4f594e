# Flat session of quince_dlenc with its four partition copies: libraries, netlists, parasitics, constraints

set platform $::env(PLATFORM_DIR)
set copies {u_ch0 u_ch1 u_ch2 u_ch3}
set_thread_count $::env(NUM_THREADS)

proc require_file {path} {
    if {$path eq "" || ![file exists $path]} {
        error "flat session: missing input '$path'"
    }
}

# Standard cells of every Vt flavour at one corner (SS, FF or TT), and the
# SRAM views, which are typical only.
proc read_corner_libraries {tag} {
    global platform
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
            set path $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$stamp
            require_file $path
            read_liberty $path
        }
    }
    foreach macro {fakeram7_256x32 fakeram_256x128} {
        require_file $platform/lib/NLDM/$macro.lib
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Both levels' netlists, linked with the hierarchy kept, so that each
# partition copy takes its own level's parasitics.
proc link_flat_design {channel_netlist top_netlist} {
    global copies
    require_file $channel_netlist
    require_file $top_netlist
    read_verilog $channel_netlist
    read_verilog $top_netlist
    if {![link_design -hier quince_dlenc]} {
        error "flat session: quince_dlenc does not link"
    }
    foreach copy $copies {
        if {[get_cells $copy] eq ""} { error "flat session: no partition copy $copy" }
    }
}

proc read_flat_design {} {
    global copies
    foreach name {CHANNEL_NETLIST TOP_NETLIST CHANNEL_SPEF TOP_SPEF} {
        require_file $::env($name)
    }
    link_flat_design $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST)

    read_spef $::env(TOP_SPEF)
    foreach copy $copies {
        read_spef -path $copy $::env(CHANNEL_SPEF)
    }
}

# The top's constraints, then each copy's clocks, from FLAT_CONSTRAINTS if it
# is set. The port budgets count from the propagated clock arrival, so the
# tree is taken as built.
proc read_flat_constraints {mode} {
    set ::clock_tree_built 1
    set flat constraints/flat_$mode.sdc
    if {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) ne ""} {
        set flat $::env(FLAT_CONSTRAINTS)
    }
    require_file constraints/quince_dlenc_$mode.sdc
    require_file $flat
    read_sdc constraints/quince_dlenc_$mode.sdc
    read_sdc $flat
    set_propagated_clock [all_clocks]
}

# Nets that the parasitics leave out, counted by driver. A few are expected
# (ports, tie cells); the reports fail when they pass a share of the cells,
# which a SPEF written for another netlist would give.
proc unannotated_drivers {} {
    with_output_to_variable text [list report_parasitic_annotation]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "flat session: report_parasitic_annotation gave no count"
    }
    return $count
}

proc level_of {name} {
    if {[regexp {^(u_ch[0-3])/} $name -> copy]} { return $copy }
    return top
}

# Shared set-up of the layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
source [file dirname [info script]]/settings_$level.tcl

# Slow corner, every Vt flavour; timing at placement is judged there.
proc read_libraries {} {
    global platform level
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$stamp
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    if {$level eq "quince_dlenc"} {
        read_liberty $::env(CHANNEL_VIEWS)/dlenc_channel.lib
    }
}

proc read_layouts {} {
    global platform level
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $platform/lef/fakeram_256x128.lef
    if {$level eq "quince_dlenc"} {
        read_lef $::env(CHANNEL_VIEWS)/dlenc_channel.lef
    }
}

proc read_timing {} {
    global platform level
    read_sdc constraints/${level}_func.sdc
    source $platform/setRC.tcl
    set_dont_use $::dont_use
}

proc load_stage {name {timing 1}} {
    global build
    read_libraries
    read_db $build/$name.odb
    if {$timing} { read_timing }
}

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}

# Worst and total negative setup slack of each capturing clock, in ps
proc report_stage {name} {
    global build
    estimate_parasitics -placement
    set worst [dict create]
    set total [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "path_delay" : [get_name $clock]}]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $clock_name] || $slack < [dict get $worst $clock_name]} {
            dict set worst $clock_name $slack
        }
        if {![dict exists $total $clock_name]} { dict set total $clock_name 0.0 }
        if {$slack < 0} { dict set total $clock_name [expr {[dict get $total $clock_name] + $slack}] }
    }
    set report [open $build/$name.timing.rpt w]
    puts $report [format "%-16s %10s %12s" clock "WNS (ps)" "TNS (ps)"]
    foreach clock_name [lsort [dict keys $worst]] {
        set line [format "%-16s %10.1f %12.1f" $clock_name [dict get $worst $clock_name] [dict get $total $clock_name]]
        puts $report $line
        puts $line
    }
    close $report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/$name.paths.rpt
    report_design_area > $build/$name.area.rpt
    report_design_area
}

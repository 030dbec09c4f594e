# A level's constraints of one mode written out whole, with each port budget's
# reference register taken from the final layout, for the hand-off
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)

# slow corner
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$stamp
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "quince_dlenc"} {
    read_liberty $::env(CHANNEL_VIEWS)/dlenc_channel_slow.lib
}

read_verilog $::env(NETLIST)
if {![link_design $level]} { error "handoff sdc: $level does not link" }
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
write_sdc $::env(OUT_FILE)

# Picture of a placed level, from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$::env(LEVEL) eq "quince_dlenc"} {
    read_lef $::env(CHANNEL_VIEWS)/dlenc_channel.lef
}
read_def $::env(DEF)

# Supply straps and rails would cover the cells, so they are left out.
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# Cells are drawn only where a row is several pixels high, so the picture
# keeps 0.1 um a pixel whatever the die. The small pictures in doc/ ask for
# a coarser one.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE)

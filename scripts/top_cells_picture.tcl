# Picture of a level from its DEF with listed cells highlighted, one colour
# group per tag of the listing
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CHANNEL_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# listing: instance, then its tags; TAG_COLUMN picks one, TAG_GROUPS maps tags
# to highlight groups 0 to 7
set groups $::env(TAG_GROUPS)
set column $::env(TAG_COLUMN)
set listing [open $::env(LISTING)]
set counts [dict create]
while {[gets $listing line] >= 0} {
    set words [split $line " "]
    set name [lindex $words 0]
    set tag [lindex $words $column]
    if {![dict exists $groups $tag]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "picture: $name is not in $::env(DEF)" }
    gui::highlight_inst [$inst getName] [dict get $groups $tag]
    dict incr counts $tag
}
close $listing
dict for {tag count} $counts { puts "picture: $count cells of $tag in group [dict get $groups $tag]" }

# Supply straps, rails and signal wires would cover the cells.
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
}
# In GUI mode the viewer has no size before its window is shown, so the
# die is given as the area.
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
    [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
save_image -area $area -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)

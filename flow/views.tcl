# dlenc_channel views for the top, one a session: the abstract LEF, or the
# timing model of one corner
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
set view $::env(VIEW)
set views $::env(CHANNEL_VIEWS)
file mkdir $views

# abstract
if {$view eq "lef"} {
    read_libraries
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/dlenc_channel.lef
    exit
}

# Each corner's model is written with that corner alone loaded; with several,
# every model would take the slow clock-to-output. The constraints are read
# without their driving cells, which the model would count into every arc.
set sdc [open constraints/${level}_func.sdc]
set lines [split [read $sdc] \n]
close $sdc
set model_sdc [open $build/views_$view.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} { puts $model_sdc $line }
}
close $model_sdc

read_libraries $view
read_db $build/final.odb
read_timing $build/views_$view.sdc
read_spef $build/final.spef
write_timing_model -library_name dlenc_channel_$view -cell_name dlenc_channel $views/dlenc_channel_$view.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $build/views_$view.rpt

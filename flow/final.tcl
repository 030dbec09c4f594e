# Final views of a level: database, DEF, netlist, extracted parasitics and
# timing at both corners
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_common.tcl
set ::clock_tree_built 1
load_stage $::env(INPUT) 1 {slow fast}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}

# timing on the extracted wires
report_stage 6_final
report_clock_trees $build/6_final.clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final.electrical.rpt
report_design_area > $build/6_final.area.rpt

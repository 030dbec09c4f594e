# Buffering and sizing on the placed, stitched netlist
source [file dirname [info script]]/common.tcl
load_stage 3_2_scan_stitch

# port buffers
# Every port that switches gets a buffer of its own. Ports under case
# analysis (test_mode, scan_en) are left out, as they never switch in a mode.
buffer_ports
estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, and would
# keep all its loads without -case_ports.
repair_design -case_ports
repair_timing -setup

report_stage 3_3_repair
save_stage 3_3_repair

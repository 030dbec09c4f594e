# Tap cells
source [file dirname [info script]]/common.tcl
load_stage 2_2_scan_swap

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_3_tapcell

# dlenc_channel power grid: M1 and M2 rails, M5 straps that are also the
# block's supply pins, and M4-M5 vias onto the SRAM supply stripes
source [file dirname [info script]]/common.tcl
load_stage 2_3_tapcell

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# Their VDD and VSS are M4 stripes across the whole macro; the core's M5
# straps pass over them and drop vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage 2_4_pdn

# quince_dlenc power grid: M1 and M2 rails, straps on M5 to M9, the
# partitions joined at their M5 pins from M6 and the SRAMs at M4 from M5;
# the bumps land on the M9 straps
source [file dirname [info script]]/common.tcl
load_stage 2_3_tapcell

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via arrays stand closer than the kit's via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# bump mesh
# M8 and M9 carry the current from the bumps; each net has one strap of
# each a bump pitch apart, so every bump sits on straps of its net.
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
    -pitch $bump_strap_pitch -offset $bump_strap_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
    -pitch $bump_strap_pitch -offset $bump_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 via arrays break the GDS writer's wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, by their M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dlenc_channel \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M5 M6}

# ring SRAMs, by their M4 supply stripes
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
save_stage 2_4_pdn

# Scan flop swap: every DFFHQN becomes its SDFH twin, SE on scan_en
source [file dirname [info script]]/common.tcl
# No constraints are read here: they name flops that the swap replaces.
load_stage 2_1_floorplan 0

# The divider flops stay plain, since shift bypasses them; the reset
# synchronizers' DFFASRHQN have no scan twin and are left alone too.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[scan_excluded $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
    # The twin has two pins more, which swapMaster refuses, so the flop is
    # built anew under its own name and takes over its nets.
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops to SDFH, kept plain: $kept"
if {$swapped == 0} { error "no flop was swapped" }

save_stage 2_2_scan_swap

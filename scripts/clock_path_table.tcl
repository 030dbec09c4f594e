# Clock path of chosen registers, step by step: each cell on the way from the
# clock port to the register's clock pin, the wire length from the driver
# before it (Manhattan, pin to pin) and the delay of the wire and of the
# cell, at the slow corner with the level's constraints and extracted
# parasitics. REGISTERS lists instance names; LEVEL and DATABASE name the
# layout, SPEF its parasitics, OUTPUT the report.
source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
read_libraries slow
read_db $::env(DATABASE)
read_timing
read_spef $::env(SPEF)

proc pin_point {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { error "no pin or port $name" }
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set report [open $::env(OUTPUT) w]
foreach register $::env(REGISTERS) {
    set clock_pin [get_pins -quiet "$register/CLK"]
    if {$clock_pin eq ""} { error "no register $register" }
    with_output_to_variable text {
        report_checks -from $clock_pin -path_delay max -format full_clock_expanded -digits 1
    }
    if {![string match "*Startpoint*" $text]} { error "no timed path from $register" }
    puts $report "== $register"
    puts $report [format "%-72s %-24s %9s %9s %9s" "pin" "cell" "wire (um)" "delay" "arrival"]
    set previous ""
    set total_wire 0.0
    foreach line [split $text \n] {
        # the launch clock path ends at the register's clock pin
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin cell]} {
            if {[regexp {clock .* \(rise edge\)} $line] && $previous ne ""} break
            continue
        }
        set wire ""
        set point [pin_point $pin]
        if {$previous ne "" && $cell ne "net"} {
            set wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            set total_wire [expr {$total_wire + $wire}]
            set wire [format %.1f $wire]
        }
        puts $report [format "%-72s %-24s %9s %9s %9s" $pin $cell $wire $delay $arrival]
        set previous $point
        if {$pin eq [get_full_name $clock_pin]} break
    }
    puts $report [format "wire from the port %.1f um\n" $total_wire]
}
close $report

# Clock path of chosen registers, step by step: each cell on the way from the
# clock port to the register's clock pin, the wire length from the driver
# before it (Manhattan, pin to pin) and the delay of the wire and of the
# cell, at the slow corner with the level's constraints and extracted
# parasitics. REGISTERS lists instance names; LEVEL and DATABASE name the
# layout, SPEF its parasitics (left empty ahead of routing, where the wires
# are estimated from the placement), OUTPUT the report.
source [file dirname [info script]]/../flow/common.tcl
set ::clock_tree_built 1
read_libraries slow
read_db $::env(DATABASE)
read_timing
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }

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

# The clock path to a register's clock pin, as pin, cell, delay and arrival
# from the clock's edge: the launch path of a path from the register, else
# the capture path of one into it
proc clock_path {clock_pin data_pin} {
    foreach options [list [list -from $clock_pin] [list -to $data_pin]] {
        with_output_to_variable text {
            report_checks {*}$options -path_delay max -format full_clock_expanded -digits 1
        }
        set steps {}
        set edge 0.0
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)} $line -> delay edge]} {
                set steps {}
                continue
            }
            if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay arrival pin cell]} continue
            lappend steps [list $pin $cell $delay [expr {$arrival - $edge}]]
            # A path under -ignore_clock_latency shows no clock path.
            if {$pin eq [get_full_name $clock_pin]} {
                if {[llength $steps] > 1} { return $steps }
                break
            }
        }
    }
    error "no timed path from or to [get_full_name $clock_pin]"
}

set report [open $::env(OUTPUT) w]
foreach register $::env(REGISTERS) {
    set clock_pin [get_pins -quiet "$register/CLK"]
    if {$clock_pin eq ""} { error "no register $register" }
    set data_pin [lindex [get_pins -quiet "$register/D"] 0]
    puts $report "== $register"
    puts $report [format "%-72s %-24s %9s %9s %9s" "pin" "cell" "wire (um)" "delay" "arrival"]
    set previous ""
    set total_wire 0.0
    foreach step [clock_path $clock_pin $data_pin] {
        lassign $step pin cell delay arrival
        set wire ""
        set point [pin_point $pin]
        if {$previous ne ""} {
            set wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            set total_wire [expr {$total_wire + $wire}]
            set wire [format %.1f $wire]
        }
        puts $report [format "%-72s %-24s %9s %9s %9.1f" $pin $cell $wire $delay $arrival]
        set previous $point
    }
    puts $report [format "wire from the port %.1f um\n" $total_wire]
}
close $report

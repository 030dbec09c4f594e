# Scan stitch by location, after the first global placement
source [file dirname [info script]]/common.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} { error "[$inst getName] is clocked by '$clocks', not by one clock" }
    set domain ""
    foreach {pattern name} $scan_clock_domains {
        if {[string match $pattern [lindex $clocks 0]]} {
            set domain $name
            break
        }
    }
    if {$domain eq ""} { error "[$inst getName] is clocked by [lindex $clocks 0], which no scan domain takes" }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst $x $y]
}

# chains per domain
# The constraints give each scan port its clock domain, in port order, so
# that they can time every scan port against its chain's clock. The port
# count is the netlist's.
set ports [llength [get_ports {scan_in[*]}]]
set scan_chains [expr {$ports - $scan_first_port}]
if {[llength $scan_port_domains] != $scan_chains} {
    error "the constraints plan [llength $scan_port_domains] chains, the netlist has $scan_chains scan ports from $scan_first_port"
}
set shares [dict create]
set port_lists [dict create]
set next_port $scan_first_port
foreach domain $scan_port_domains {
    dict incr shares $domain
    dict lappend port_lists $domain $next_port
    incr next_port
}
dict for {domain flops} $domains {
    if {![dict exists $shares $domain]} { error "no scan chain is planned for [llength $flops] flops on $domain" }
    set length [expr {int(ceil(double([llength $flops]) / [dict get $shares $domain]))}]
    puts "scan: $domain, [llength $flops] flops in [dict get $shares $domain] chains"
    if {$length > $chain_limit} {
        puts "scan: $domain chains hold $length flops, over the limit of $chain_limit"
    }
}

# order by place
# A domain is cut into vertical strips, one a chain, and each strip is
# walked in rows of alternating direction.
set band 5400
set chains {}
dict for {domain flops} $domains {
    set count [dict get $shares $domain]
    set by_x [lsort -integer -index 1 $flops]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set rows [dict create]
        foreach flop $strip { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
        set order {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {!$forward} { set line [lreverse $line] }
            lappend order {*}$line
            set forward [expr {!$forward}]
        }
        lappend chains [list $domain $order]
    }
}

# Chains start near their scan_in pin: within its domain, each chain in turn
# takes the free port nearest to one of its ends, and starts from that end.
proc port_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set free [dict map {domain indices} $port_lists {
    lmap index $indices { list $index {*}[port_place "scan_in\[$index\]"] }
}]
set assigned {}
foreach chain $chains {
    lassign $chain domain order
    set best {}
    foreach port [dict get $free $domain] {
        lassign $port index port_x port_y
        foreach end {0 end} {
            set flop [lindex $order $end]
            set distance [expr {abs([lindex $flop 1] - $port_x) + abs([lindex $flop 2] - $port_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index $end] }
        }
    }
    lassign $best distance index end
    if {$end eq "end"} { set order [lreverse $order] }
    dict set free $domain [lsearch -all -inline -not -index 0 [dict get $free $domain] $index]
    lappend assigned [list $index $domain $order]
}

# Chain ends at the pins
# In functional mode the first and the last flop of a chain are timed from
# and to the scan ports, which the level above reaches over long wires. Each
# chain therefore starts on its domain's free flop nearest its scan_in pin
# and ends on the one nearest its scan_out pin, taken from whichever chain
# held it; only shift paths grow by it.
proc nearest_flop {candidates x y} {
    set best {}
    foreach flop $candidates {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $flop] }
    }
    return [lindex $best 1]
}
set pinned {}
foreach chain $assigned {
    lassign $chain index domain
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] side {head tail} {
        set candidates {}
        foreach other $assigned {
            if {[lindex $other 1] ne $domain} continue
            foreach flop [lindex $other 2] {
                if {[lindex $flop 0] ni $pinned} { lappend candidates $flop }
            }
        }
        lassign [port_place $port] x y
        set flop [nearest_flop $candidates $x $y]
        if {$flop eq ""} continue
        lappend pinned [lindex $flop 0]
        set assigned [lmap other $assigned {
            lassign $other other_index other_domain order
            set order [lsearch -all -inline -not -exact -index 0 $order [lindex $flop 0]]
            if {$other_index == $index && $side eq "head"} { set order [linsert $order 0 $flop] }
            if {$other_index == $index && $side eq "tail"} { lappend order $flop }
            list $other_index $other_domain $order
        }]
    }
}

# A chain never ends on a synchronizer's first stage, whose output would
# then leave the block unsynchronized in the capture cycle.
proc settle_tail {order} {
    global sync_first_stage
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index 0] getName]
        set first_stage 0
        foreach pattern $sync_first_stage {
            if {[string match $pattern $name]} { set first_stage 1 }
        }
        if {!$first_stage} break
    }
    if {$index < 0} { error "a chain holds only synchronizer first stages" }
    if {$index == $last} { return $order }
    set keep [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $keep]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The RTL ties scan_out low, behind a port buffer or straight from a tie
# cell; the chain's last net takes the tie's place.
proc join_scan_out {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set dead [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set dead $port_net
        $bterm disconnect
        $bterm connect $net
    }
    set tie [driver_of $dead]
    if {[llength [$dead getITerms]] + [llength [$dead getBTerms]] <= 1} {
        if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
        odb::dbNet_destroy $dead
    }
}

# Chain end registers
# Where a chain's last flop stands farther than scan_end_distance from its
# scan_out pin, a plain flop on the same clock is placed at the pin and ends
# the chain: the long wire then runs between two registers of the chain's
# clock, and only the short one from the end register reaches the port. It
# adds one stage to the chain in shift.
proc end_register {index last} {
    global scan_end_cell
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_end_cell] "scan_end_$index"]
    [$inst findITerm D] connect [output_net $last]
    [$inst findITerm CLK] connect [[$last findITerm CLK] getNet]
    lassign [port_place "scan_out\[$index\]"] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set report [open $build/scan_chains.rpt w]
foreach chain [lsort -integer -index 0 $assigned] {
    lassign $chain index domain order
    set order [settle_tail $order]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set stages [llength $order]
    set last [lindex $order end 0]
    if {[info exists scan_end_distance]} {
        lassign [port_place "scan_out\[$index\]"] x y
        lassign [$last getLocation] last_x last_y
        if {abs($last_x - $x) + abs($last_y - $y) > $scan_end_distance * 1000} {
            set last [end_register $index $last]
            set net [output_net $last]
            incr stages
        }
    }
    join_scan_out "scan_out\[$index\]" $net
    set line [format "chain %d %-16s %5d flops  %s .. %s" $index $domain $stages \
        [[lindex $order 0 0] getName] [$last getName]]
    puts $report $line
    puts $line
}
close $report

# supplies of the chain end registers
global_connect

estimate_parasitics -placement
report_stage 3_2_scan_stitch
save_stage 3_2_scan_stitch

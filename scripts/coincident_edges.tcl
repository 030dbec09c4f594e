# Register pairs from the clk_core family into clk_div2 and clk_div4, for the coincident-edge check
source [file dirname [info script]]/flat_design.tcl

set scope $::env(SCOPE)
set out $::env(OUT_FILE)
file delete $out

read_corner_libraries SS
if {$scope eq "partition"} {
    require_file $::env(CHANNEL_NETLIST)
    read_verilog $::env(CHANNEL_NETLIST)
    if {![link_design dlenc_channel]} { error "coincident edges: dlenc_channel does not link" }
    require_file constraints/dlenc_channel_func.sdc
    read_sdc constraints/dlenc_channel_func.sdc
} elseif {$scope eq "flat"} {
    link_flat_design $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST)
    read_flat_constraints func
} else {
    error "coincident edges: unknown scope $scope"
}

# A clock belongs to the family that its name begins with. The constraints
# name every gated, per-copy and entry clock after the clock it is derived
# from (clk_div2_gate_entries, clk_div2_ch1, clk_core_gated_ch1).
proc family {clock} {
    if {[regexp {^clk_(core|div2|div4)} $clock -> name]} { return $name }
    return other
}

proc pin_clocks {pin} {
    lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc has_family {clocks pattern} {
    foreach clock $clocks {
        if {[regexp $pattern [family $clock]]} { return 1 }
    }
    return 0
}

# capture registers
# Every register, SRAM and clock gate whose clock is of the div2 or div4
# family. Its data, address, control and enable inputs are walked back; the
# clock pin and the scan pins, which scan_en holds out of use, are not.
set captures [dict create]
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set clocks [pin_clocks $clock_pin]
    if {[has_family $clocks {^div[24]$}]} {
        dict set captures [get_cells -of_objects $clock_pin] $clocks
    }
}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set clocks [pin_clocks [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
    if {[has_family $clocks {^div[24]$}]} {
        dict set captures $gate $clocks
    }
}

# Each row: pair, source register, its cell, its outputs, its clocks,
# capture register, its cell, its clocks, the capture inputs reached.
set file [open $out.new w]
puts $file "scope\t$scope"
foreach name {CHANNEL_NETLIST TOP_NETLIST} {
    if {$scope eq "flat" || $name eq "CHANNEL_NETLIST"} {
        puts $file "netlist\t[string tolower $name]\t$::env($name)"
    }
}
foreach clock [all_clocks] {
    puts $file "clock\t[get_name $clock]\t[family [get_name $clock]]"
}

set walked [dict create]
set pair_count 0
dict for {capture clocks} $captures {
    set reached [dict create]
    set source_clocks [dict create]
    foreach pin [get_pins -of_objects $capture -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(CLK|clk|SI|SE)$} $name]} continue
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            set start_clocks [pin_clocks $start]
            if {![has_family $start_clocks {^core$}]} continue
            set source [get_cells -of_objects $start]
            dict lappend reached $source $name
            dict set source_clocks $source $start_clocks
            dict set walked [get_full_name $pin] 1
        }
    }
    dict for {source pins} $reached {
        set outputs [lmap pin [get_pins -of_objects $source -filter "direction == output"] {
            get_property $pin lib_pin_name
        }]
        # A macro's outputs are narrowed to those that reach this register.
        if {[llength $outputs] > 1} {
            set cone [dict create]
            foreach pin [get_pins -of_objects $capture -filter "direction == input"] {
                if {[regexp {^(CLK|clk|SI|SE)$} [get_property $pin lib_pin_name]]} continue
                foreach fanin [get_fanin -to $pin -flat] { dict set cone [get_full_name $fanin] 1 }
            }
            set outputs [lmap pin [get_pins -of_objects $source -filter "direction == output"] {
                if {![dict exists $cone [get_full_name $pin]]} continue
                get_property $pin lib_pin_name
            }]
        }
        puts $file [join [list pair [get_full_name $source] [get_property $source ref_name] [join $outputs ,] \
            [join [dict get $source_clocks $source] ,] [get_full_name $capture] [get_property $capture ref_name] \
            [join $clocks ,] [join [lsort -unique $pins] ,]] \t]
        incr pair_count
    }
}

# The walk must reach the same capture inputs as the timer does from the
# core family's registers, one path an endpoint.
set timed [dict create]
foreach end [find_timing_paths -from [get_clocks {clk_core*}] -to [get_clocks {clk_div2* clk_div4*}] \
                 -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    if {[get_property [$end startpoint] is_port]} continue
    dict set timed [get_full_name [$end pin]] 1
}
foreach pin [lsort [dict keys $timed]] {
    if {![dict exists $walked $pin]} {
        puts $file "timer_only\t$pin"
    }
}
foreach pin [lsort [dict keys $walked]] {
    if {![dict exists $timed $pin]} {
        puts $file "walk_only\t$pin"
    }
}

puts $file "counts\tcaptures [dict size $captures]\tpairs $pair_count\tinputs [dict size $walked]\ttimer [dict size $timed]"
puts $file complete
close $file
file rename -force $out.new $out

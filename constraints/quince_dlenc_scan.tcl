# Scan ports of the top's own chains, sourced by both modes' constraints
# The partitions' chains take scan_in[31:0]. The top's own chains follow, one
# a port and each within one clock tree, in the order given here, which the
# layout stitches. The plan for each port count keeps the chains near
# 1,000 flops (clk_div2 holds about 12,000, clk_fh 4,400, clk_div4 700); at
# 16 ports they must run longer.
set scan_partition_ports 32
set scan_chain_plans {
    16 {clk_div2 10 clk_fh 4 clk_div4 1 hclk 1 clk_core 1}
    24 {clk_div2 15 clk_fh 6 clk_div4 1 hclk 1 clk_core 1}
}

set scan_top_ports [expr {[llength [get_ports {scan_in[*]}]] - $scan_partition_ports}]
if {![dict exists $scan_chain_plans $scan_top_ports]} {
    error "no scan chain plan for $scan_top_ports top scan ports"
}

# clock domain of each top port, from scan_in[32] on
set scan_port_domains {}
dict for {domain chains} [dict get $scan_chain_plans $scan_top_ports] {
    for {set chain 0} {$chain < $chains} {incr chain} { lappend scan_port_domains $domain }
}

# dlenc_channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.2

# functional mode
[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.02713]

[[timing.clock]]
name = ["clk_div2*"]
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.008, 0.05426]

[[timing.clock]]
name = ["clk_div4*"]
modes = ["func"]
period_ns = 3.6169
uncertainty_ns = [0.008, 0.10851]

# scan shift at 200 MHz, dividers bypassed
[[timing.clock]]
name = ["clk_core*", "clk_div2*", "clk_div4*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# outline at RTL freeze: a 2:1 partition at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14300

# quince-dlenc top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5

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

[[timing.clock]]
name = ["clk_fh*"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = ["hclk*"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# scan shift at 200 MHz, dividers bypassed
[[timing.clock]]
name = ["clk_core*", "clk_div2*", "clk_div4*", "clk_fh*", "hclk*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# ingress on clk_fh
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# egress ports on clk_fh
[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 1.02]
output_ns = [0.0, 1.28]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite on hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the slowest channel's sustained REs per 1,000 clk_core cycles
[[goal]]
figure = "bench_re_per_kcycle"
min = 4000

# outline at RTL freeze: two rows of 2:1 partitions around the spine, the
# ingress strip on the west and the rings and egress on the east
[[goal]]
figure = "die_area_um2"
max = 136000

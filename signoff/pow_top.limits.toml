# ------------------------------------------------------------------
# pow_top.limits.toml  Top-level limits from the specification
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 32000                    # twice the 16,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.6                # 2.0% at 1.25 times the peak power

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["csr_clk"]
modes          = ["func"]
period_ns      = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets by interface
[[timing.port]]
name      = ["prs*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["egr*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["clu*"]
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = ["axi*"]
modes     = ["func"]
input_ns  = [0.0, 1.110]
output_ns = [0.0, 1.110]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Peak throughput in the lock storm
[[goal]]
figure = "bench_descriptors_per_cycle"
min    = 2.0

# Outline fixed at RTL freeze: 304.668 x 984.69 um die around the slice column
[[goal]]
figure = "die_area_um2"
max    = 300003.6

# ------------------------------------------------------------------
# pow_slice.limits.toml  Slice partition limits from the specification
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 48000                    # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.8                # 1.0% at 1.25 times the peak power

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 3.2, fakeram_256x64 = 1.8 }

# Clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Latency and rate of one slice
[[goal]]
figure = "bench_free_lock_latency_cycles"
max    = 6

[[goal]]
figure = "bench_saturated_descriptors_per_cycle"
min    = 0.5

# Outline fixed at RTL freeze: 217.08 x 109.62 um die, 54% utilization
[[goal]]
figure = "die_area_um2"
max    = 23796.4

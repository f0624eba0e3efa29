# ------------------------------------------------------------------------------
# ring_stop.limits.toml : ring stop limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeregfile_64x64 = 1.5, fakeregfile_32x46 = 1.5 }

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Ring neighbours abut
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "tile_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

# Chain ends carry no data in functional mode. They sit among the tile ports
# on the south edge and are held to the same budget.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.410]

# Every port during scan shift at 100 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 8

# ------------------------------------------------------------------------------
# Throughput and pass-through latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_flits_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_pass_cycles"
max    = 3

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 199.8 x 99.9 um, 56% utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 19959
max    = 19961

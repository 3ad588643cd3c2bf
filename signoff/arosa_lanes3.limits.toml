# ----------------------------------------------------------------------
# arosa_lanes3.limits.toml
# Sign-off limits of the Arosa-TEQ chip, three lanes
# ----------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 41,000 cells (three lanes of 9,000 and
# 14,000 for the rest), since synthesis settings alone move the count
# by half
cells = 82000

[limits]
# 2% per core rail at 1.25 times full-load power
ir_drop_pct = 1.6

[power]
# All targets stand at the slow corner
corner = "slow_1p08V_125C"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# Filled chip
density = true

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name      = ["host_clk"]
modes     = ["func", "bist"]
period_ns = 20.0

[[timing.clock]]
name      = ["smp_clk"]
modes     = ["func", "bist"]
period_ns = 81.38

[[timing.clock]]
name      = ["scan_clk"]
modes     = ["shift"]
period_ns = 40.0

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.26]

# ---------------------------------------------------------------- ports
# Host link, 12 ns clock-to-out into 10 pF
[[timing.port]]
name      = ["host_*"]
modes     = ["func", "bist"]
input_ns  = [2.0, 9.0]
output_ns = [0.0, 8.0]
load_ff   = 10000.0

# Sample port
[[timing.port]]
name     = ["smp_*"]
modes    = ["func", "bist"]
input_ns = [2.0, 35.0]

# Scan shift on the host pads
[[timing.port]]
name      = ["host_*", "scan_en"]
modes     = ["shift"]
input_ns  = [2.0, 10.0]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# ---------------------------------------------------------------- goals
# Core cycles for one pass over a block, two thirds of the two-lane
# bound, as about 600/LANES cycles a symbol gives at three lanes
[[goal]]
figure = "bench_pass_cycles"
max    = 26667

# Outline: release 1.0's square die of 2,700 um, set by the same 60-pad
# ring, around a core sized from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 7290000

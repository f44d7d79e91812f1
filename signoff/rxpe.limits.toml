# ------------------------------------------------------------------
# rxpe.limits.toml  Receive placement engine sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 placed cells; synthesis settings alone
# move the count by half, so the ceiling is twice the estimate.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Static IR drop takes these macro powers (estimates).
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64     = 4.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "hw_*"
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = "cpl_*"
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "miss_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan outputs still toggle in functional mode; half the period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------
# Boundary drive and load, every port and mode
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Sustained all-hit workload, one header and one 64-byte beat a cycle.
[[goal]]
figure = "bench_hit_beats_per_cycle"
min    = 0.999

# Header in to write request out on a hit, ports and SRAM reads included.
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 10

# Outline at RTL freeze: the 52% starting utilization gives a die of
# 230.04 x 144.72 um (aspect 1.6:1, long side east-west).
[[goal]]
figure = "die_area_um2"
max    = 33300

# Release 1.1, power recovery: workload power at TT, 15% below the
# 229.9 mW of release 1.0. Most of it is SRAM clock power that is spent
# whether the macro is accessed or not.
[[goal]]
figure = "power_mw"
max    = 195

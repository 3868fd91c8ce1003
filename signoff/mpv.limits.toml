# ----------------------------------------------------------------------------
# mpv.limits.toml  Sign-off limits of the verifier slice
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# A ceiling, not the plan: size_ratio 1.5 on this setting bars synthesis at
# 96,000 cells, twice the planned 48,000, since synthesis settings alone move
# the count by about half
cells = 64000

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_64x256 = 4.0

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_noc"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Port budgets by interface and mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ----------------------------------------------------------------------------
# Throughput: one node every 24 / ROUND_STAGES cycles
# ----------------------------------------------------------------------------

[[goal]]
figure = "node_interval_ratio"
value  = "bench_cycles_per_node * bench_round_stages / 24"
max    = 1.05

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Die 287.28 x 143.64 um, the 2:1 outline that 46% starting utilization gives
[[goal]]
figure = "die_area_um2"
min    = 41264
max    = 41266

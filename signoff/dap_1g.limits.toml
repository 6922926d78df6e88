# ----------------------------------------------------------------------------
# dap_1g.limits.toml
# Sign-off limits of the partitioner block, 1 GHz speed grade
# ----------------------------------------------------------------------------

# The grade is the function of release 1.2 at a 1.0 ns core clock, in the
# same outline and pins. Every bar is the 800 MHz block's except the core
# period and the macros' power. The port budgets stay in ns as the
# specification gives them, so the block keeps less of each cycle.

kind  = "block"
kit   = "asap7"
cells = 100000    # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the static drop, taken at the slow corner: the
# specification's 6 and 4 mW at 800 MHz, scaled to one access per cycle at
# 1 GHz
[power]
corner                      = "SS"
macro_mw.fakeram_256x128    = 7.5
macro_mw.fakeram_256x64     = 5.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# Snoop interface to the home agent
[[timing.port]]
name      = "snp_*"
modes     = ["func"]
input_ns  = [0.0, 0.81]
output_ns = [0.0, 0.81]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Root-port request and reject
[[timing.port]]
name      = "rp_*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Fabric request and completion
[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Register ring
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Clocks, resets and test ports
[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# One lookup per clock (64 GB/s of 64-byte requests at 1 GHz), from the
# workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1000

# Snoop response within 6 cycles, from the isolated-snoop run
[[goal]]
figure = "bench_snoop_latency_cycles"
max    = 6

# The outline of the 800 MHz block, whose slot in the hub the grade takes
# (233.712 by 120.960 um die)
[[goal]]
figure = "die_area_um2"
max    = 28270

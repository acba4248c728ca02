# Chojnicea-BRX, the die with its pad ring: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times the power-virus power; static drop is linear in current, so 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
# square die with seal ring and fill
density = true

# core clock, 122.88 MHz; the generated MAC clock is core/6
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_mac"
modes = ["func", "bist"]
period_ns = 48.828
uncertainty_ns = [0.05, 0.25]

# forwarded sample clock, 20.48 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_smp"
modes = ["func", "bist"]
period_ns = 48.828
uncertainty_ns = [0.05, 0.25]

# configuration ring, 10 MHz, asynchronous
[[timing.clock]]
name = "clk_cfg"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 20 MHz on every clock input
[[timing.clock]]
name = ["clk_core", "clk_smp", "clk_cfg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# sample bus and strobes against the forwarded sample clock
[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [2.0, 22.0]
against = "pin"

# MAC bus against its forwarded clock, board loads up to 10 pF
[[timing.port]]
name = "mac_*"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = "clk_mac"
modes = ["func", "bist"]
load_ff = 10000.0

# configuration ring
[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

# sustained input rate, from the testbench's workload and throughput runs
[[goal]]
figure = "bench_max_sample_interval_cycles"
max = 6.0

# solver latency, idle and for two channels that end their gaps together (20 us lead)
[[goal]]
figure = "bench_max_solver_cycles"
max = 1000

[[goal]]
figure = "bench_max_solver_pair_cycles"
max = 2457

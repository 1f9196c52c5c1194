# HDR deinterleaver, spare cells: limits of the specification, the same as the block's

kind  = "block"
kit   = "asap7"
cells = 170000                     # ceiling: twice the 85,000 planned

[[corner]]
name = "SS"                        # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2                    # static drop on each rail

[timing]
max_delay_ns = 0.909               # longest bound on a crossing: one core period

# Clocks by mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909             # 1.1 GHz
uncertainty_ns = [0.008, 0.0273]   # hold 8 ps, setup 3%

[[timing.clock]]
name           = "clk_ingress"
modes          = ["func"]
period_ns      = 1.428             # 700 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.0429]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0              # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

# Port budgets by interface
[[timing.port]]
name       = "ingress_*"
modes      = ["func", "shift"]
input_pct  = [0, 45]               # receivers are adjacent
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "egress_*"
modes      = ["func", "shift"]
input_pct  = [0, 65]               # HDR merge across the subsystem, late ready
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 8

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 for power only

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_128x64  = 1.0

# Throughput and latency from the sustained workload
[[goal]]
figure = "bench_ingress_mpixels_per_s"
min    = 2800

[[goal]]
figure = "bench_short_latency_cycles"
max    = 10

# Outline at RTL freeze: 62% at 1.6:1, die 458.298 x 287.820 um
[[goal]]
figure = "die_area_um2"
max    = 131908

# Dobelet-A2A top level: limits of the block implementation specification

kind  = "block"
kit   = "asap7"
cells = 24000                        # twice the top level's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.0                    # top share of the 3% per rail; partitions hold the other 1%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name      = "clk"
modes     = ["func", "bist"]
period_ns = 0.943                    # 1.06 GHz

[[timing.clock]]
name      = "axi_clk"
modes     = ["func", "bist"]
period_ns = 1.887                    # 530 MHz, divided from clk

[[timing.clock]]
name      = "clk"
modes     = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.030]      # hold, setup

# Port budgets
[[timing.port]]
name      = ["ing*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["egr*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["ring*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["axi*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name       = ["scan*"]
modes      = ["func", "bist"]
input_pct  = [0, 40]
output_pct = [0, 40]
optional   = true

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Throughput on the uniform all-to-all workload
[[goal]]
figure = "bench_egress_flits_per_cycle"
min    = 3.2

# Outline at RTL freeze: 253.152 x 380.160 um around the partitions at their target utilization
[[goal]]
figure = "die_area_um2"
max    = 96239

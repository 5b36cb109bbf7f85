# Dobelet-A2A switch partition: limits of the block implementation specification

kind  = "block"
kit   = "asap7"
cells = 44000                        # twice the partition's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0                    # partition share of the 3% per rail; the top holds the other 2%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name      = "clk"
modes     = ["func", "bist"]
period_ns = 0.943                    # 1.06 GHz

[[timing.clock]]
name      = "clk"
modes     = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.030]      # hold, setup

# Outline at RTL freeze: 229.392 x 47.520 um, the routed cell area at 50% utilization
[[goal]]
figure = "die_area_um2"
max    = 10901

# Dobelet-A2A bucket partition: limits of the block implementation specification

kind  = "block"
kit   = "asap7"
cells = 38000                        # twice the partition's estimate of 19,000 cells

[limits]
ir_drop_pct = 1.0                    # partition share of the 3% per rail; the top holds the other 2%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5        # each SRAM macro at full rate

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

# Outline at RTL freeze: 95.472 x 151.200 um, the routed cell and macro area at 54% utilization
[[goal]]
figure = "die_area_um2"
max    = 14436

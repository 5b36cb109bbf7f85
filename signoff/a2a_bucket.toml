# ============================================================================
# a2a_bucket.toml : sign-off configuration of the bucket partition
# ============================================================================

include = "signoff/a2a_bucket.limits.toml"
design  = "designs/a2a_bucket.json"

[vars]
bucket = "build/a2a_bucket/results/asap7/a2a_bucket/base"

[files]
synth = "$bucket/1_2_yosys.v"
odb   = "$bucket/6_final.odb"
gds   = "$bucket/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/a2a_bucket.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/a2a_bucket.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/a2a_bucket.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Registered ports get 300 ps inside: 943 - 30 - 300 = 613 ps outside. Each
# end between partitions is a register, so an input counts on 30 ps of the
# sender's clock-to-output, which every output guarantees.
[[timing.port]]
name      = ["rst", "rd_*", "drain_done", "bist_*", "rpt_*", "err*", "busy", "hold_*"]
modes     = ["func", "bist"]
input_ns  = [0.030, 0.613]
output_ns = [0.0, 0.613]

# The same ports in shift, at 40% of the 10 ns period
[[timing.port]]
name      = ["rst", "rd_*", "drain_done", "bist_*", "rpt_*", "err*", "busy", "hold_*"]
modes     = ["shift"]
input_ns  = [0.030, 4.0]
output_ns = [0.0, 4.0]

# Tile ingress: the top's 380 ps plus 50 ps for the port buffer and band
[[timing.port]]
name      = ["ing_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

# Unregistered run from the top's reset synchronizer
[[timing.port]]
name      = ["run"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.200]

# The scan ports meet the top's: its 40% test budget (377.2 ps) plus 50 ps
# for the top's port buffer and band
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.4272]
output_ns = [0.0, 0.4272]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# ============================================================================
# dobelet_a2a.toml : sign-off configuration of the top level
# ============================================================================

# dobelet_a2a_power.toml holds the bump feed points that flow/scripts/top_bumps.tcl
# writes at the floorplan; [[rebuilt]] below holds the copy to the built one.
include = ["signoff/dobelet_a2a.limits.toml", "signoff/dobelet_a2a_power.toml"]
design  = "designs/dobelet_a2a.json"

[vars]
top    = "build/dobelet_a2a/results/asap7/dobelet_a2a/base"
bucket = "build/a2a_bucket/results/asap7/a2a_bucket/base"
switch = "build/a2a_switch/results/asap7/a2a_switch/base"
views  = "build/dobelet_a2a/views"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/dobelet_a2a.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/dobelet_a2a.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dobelet_a2a.sdc"]

# ============================================================================
# Ports
# ============================================================================

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# aclken has the specification's own budget, with its register at the pin
[[timing.port]]
name     = ["aclken"]
modes    = ["func", "bist"]
input_ns = [0.0, 0.600]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "a2a_bucket"
lef  = "$views/a2a_bucket.lef"
gds  = "$bucket/6_final.gds"
lib  = { slow = "$views/a2a_bucket_slow.lib", typical = "$views/a2a_bucket_typ.lib", fast = "$views/a2a_bucket_fast.lib" }

[[macro]]
name = "a2a_switch"
lef  = "$views/a2a_switch.lef"
gds  = "$switch/6_final.gds"
lib  = { slow = "$views/a2a_switch_slow.lib", typical = "$views/a2a_switch_typ.lib", fast = "$views/a2a_switch_fast.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# ============================================================================
# Reset crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through a2a_reset_sync on the reset's own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode passes both resets around their synchronizers, and the tester holds them inactive while the chains shift"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]"]
reason = "registers are word-aligned 32-bit words, so address bits 1:0 select no byte, and no writable field uses data bits 18 to 23 or 27 to 31 (IRQ_ENABLE holds 17:0 and 26:24)"

# ============================================================================
# Generated files
# ============================================================================

[[rebuilt]]
committed = "signoff/dobelet_a2a_power.toml"
built     = "build/dobelet_a2a/reports/asap7/dobelet_a2a/base/power_sources.toml"

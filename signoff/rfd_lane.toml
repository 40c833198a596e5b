# ============================================================================
# rfd_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/rfd_lane.limits.toml"
design  = "designs/rfd_lane.json"

# The build folder of the flow, which -D build=... moves for a trial run
[vars]
build = "build/flow"

[files]
synth = "$build/rfd_lane/results/asap7/rfd_lane/base/1_2_yosys.v"
odb   = "$build/rfd_lane/results/asap7/rfd_lane/base/6_final.odb"
gds   = "$build/rfd_lane/results/asap7/rfd_lane/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfd_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_lane.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane port is registered on both sides of the boundary, so the top's
# side takes 60% of the period for its wire across the channel.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# The scan outputs of the east lanes cross the die to the top's west edge
# with no register on the way, so the top's side takes 70%.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.660]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/fit_loop_longer.patch"
fails = "bench"

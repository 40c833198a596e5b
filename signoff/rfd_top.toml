# ============================================================================
# rfd_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/rfd_top.limits.toml", "signoff/rfd_top.bumps.toml"]
design   = "design.json"
patience = 3

# The build folders of the flow, which -D build=... and -D lane=... move
# for a trial run
[vars]
build = "build/flow"
lane  = "build/flow/rfd_lane"

[files]
synth = "$build/rfd_top/results/asap7/rfd_top/base/1_2_yosys.v"
odb   = "$build/rfd_top/results/asap7/rfd_top/base/6_final.odb"
gds   = "$build/rfd_top/results/asap7/rfd_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfd_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfd_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "rfd_lane"
lef  = "$lane/results/asap7/rfd_lane/base/rfd_lane.lef"
gds  = "$lane/results/asap7/rfd_lane/base/6_final.gds"
lib  = { slow = "$lane/results/asap7/rfd_lane/base/rfd_lane_slow.lib", typical = "$lane/results/asap7/rfd_lane/base/rfd_lane_typical.lib", fast = "$lane/results/asap7/rfd_lane/base/rfd_lane_fast.lib" }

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

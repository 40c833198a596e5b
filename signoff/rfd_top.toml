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
hold   = { scan_en = 0, "rfd_lane/scan_in" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and each lane's scan_in to zero, which the lane reads only in shift"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/fit_loop_longer.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at every change of clock tree along a chain and one at each entry into a lane, each open while its launching clock is low"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[4]",  "reg_wdata[5]",  "reg_wdata[6]",  "reg_wdata[7]",
          "reg_wdata[8]",  "reg_wdata[9]",  "reg_wdata[10]", "reg_wdata[11]",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
          "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "LANE_ENABLE is the only register that stores write data, in bits 3:0. A write to an error counter clears it whatever the data, and writes to the read-only registers and to other addresses are ignored (interface specification, section 7.2)."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Reset synchronizers
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["core_clk_reset_sync.stage_first[0]", "fabric_clk_reset_sync.stage_first[0]", "reg_clk_reset_sync.stage_first[0]"]
stages = 3
modes  = ["func"]
reason = "The core reset clears the decompression path on both clocks and holds reg_ack, so it is synchronized by three flops into core_clk, fabric_clk and reg_clk."

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["core_clk_reset_sync.stage_first[1]", "fabric_clk_reset_sync.stage_first[1]"]
stages = 3
modes  = ["func"]
reason = "The fabric reset clears the decompression path on both clocks and holds pix_valid, so it is synchronized by three flops into core_clk and fabric_clk."

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["reg_clk_reset_sync.stage_first[1]"]
stages = 3
modes  = ["func"]
reason = "The register reset is synchronized by three flops into reg_clk. The core side of the register handshake takes it from that copy."

[[crossing]]
scheme = "synchroniser"
from   = ["reg_clk_reset_sync.data_out"]
to     = ["handshake_reset_sync.stage_first"]
stages = 3
modes  = ["func", "shift"]
reason = "The core side of the register handshake takes the reg_clk copies of the register and core resets through three more flops, so that it enters and leaves each reset after the reg_clk side."

# Intake FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["intake.beat_fifo.write_gray", "intake.beat_fifo.write_binary[3]"]
to     = ["intake.beat_fifo.write_pointer_sync.stage_first"]
stages = 3
reason = "Gray-coded write pointer of the intake FIFO into core_clk. Its top bit equals the binary pointer's top bit, whose flop synthesis keeps for both."

[[crossing]]
scheme = "synchroniser"
from   = ["intake.beat_fifo.read_gray", "intake.beat_fifo.read_binary[3]"]
to     = ["intake.beat_fifo.read_pointer_sync.stage_first"]
stages = 3
reason = "Gray-coded read pointer of the intake FIFO into fabric_clk. Its top bit equals the binary pointer's top bit, whose flop synthesis keeps for both."

[[crossing]]
scheme = "qualified"
from   = ["intake.beat_fifo.storage"]
to     = ["intake.core.stage_entry"]
reason = "Intake FIFO entries are written on fabric_clk at the edge that advances the write pointer. The core side loads its front entry only where the synchronized write pointer differs from the read pointer."

[[crossing]]
scheme = "synchroniser"
from   = ["intake.core.core_active", "intake.fabric.fabric_active"]
to     = ["intake.fabric.core_active_sync.stage_first", "intake.core.fabric_active_sync.stage_first"]
stages = 3
reason = "Path reset handshake of the intake. Each side clears its FIFO pointer and counts only once it sees the other side stopped, and runs again only once it sees the other side active."

# Completion and freed counts
[[crossing]]
scheme = "synchroniser"
from   = ["intake.core.completed_gray"]
to     = ["intake.fabric.completed_sync.stage_first"]
stages = 3
reason = "Gray-coded count of completed tiles into fabric_clk, stepping at most once a cycle. The fabric side compares it with its header count to apply a lane-enable change only when no tile is outstanding."

[[crossing]]
scheme = "synchroniser"
from   = ["intake.core.freed_beats*", "intake.core.freed_records*"]
to     = ["intake.fabric.space_count[*].freed_beats_sync.stage_first", "intake.fabric.space_count[*].freed_records_sync.stage_first"]
stages = 3
reason = "Gray-coded counts of the beats and records that the core side has freed in each lane FIFO, into fabric_clk for cmp_space. Each steps at most once a cycle. Synthesis may share a count's top bit between the binary and the Gray count, so the crossing can start from either register."

# Lane enables
[[crossing]]
scheme = "synchroniser"
from   = ["intake.core.offer_sequence_gray", "intake.core.offer_mask", "intake.fabric.captured_sequence_gray", "intake.fabric.applied_sequence_gray"]
to     = ["intake.fabric.offer_sequence_sync.stage_first", "intake.fabric.offer_mask_sync.stage_first", "intake.core.captured_sync.stage_first", "intake.core.applied_sync.stage_first"]
stages = 3
reason = "Lane-enable change from core_clk to fabric_clk. The offered mask is held until its Gray-coded offer number returns as captured, and the fabric side takes the mask one cycle after it sees the new number, so bits that arrive a cycle apart are never mixed. The Gray-coded applied number returns to clear STATUS.enable_pending."

[[crossing]]
scheme = "synchroniser"
from   = ["intake.fabric.active_mask"]
to     = ["intake.core.active_mask_sync.stage_first"]
stages = 3
reason = "Lane enables in effect, into core_clk for STATUS. The core side takes them only when two samples agree, since their bits may arrive a cycle apart."

# Register port
[[crossing]]
scheme = "synchroniser"
from   = ["regs.request_id", "regs.acknowledge_id"]
to     = ["regs.request_sync.stage_first", "regs.acknowledge_sync.stage_first"]
stages = 3
reason = "Register port handshake between reg_clk and core_clk. Each access is numbered modulo four in Gray code, and the number crosses as the request and returns as the acknowledge."

[[crossing]]
scheme = "qualified"
from   = ["regs.hold_write", "regs.hold_index", "regs.hold_data"]
to     = ["regs.access_write", "regs.access_index", "regs.access_data"]
reason = "The access is held on reg_clk from its acceptance until it and its repeats are done. The core side loads it only when the synchronized request number differs from its own."

[[crossing]]
scheme = "qualified"
from   = ["regs.read_data"]
to     = ["regs.reg_rdata"]
reason = "Read data is written on core_clk at the edge that updates the acknowledge number. The front end loads reg_rdata only once the synchronized acknowledge matches its request."

# Scan
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["lane_slot[*].present.lane_unit.scan_in"]
modes  = ["func", "shift"]
reason = "Scan path from a fabric_clk lockup latch into the first flop of a lane chain. With scan_en low the lane's flops never take scan_in. While the chains shift, the three clocks come from one tester clock and the latch holds the bit for half a cycle, and the path is timed in the shift mode."

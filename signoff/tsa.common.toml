# Memories, scan and crossings shared by both speed grades, tsa and
# tsa1333, which sign off the same layout. Each level gives its own modes,
# since its functional-mode SDC holds its own periods.
related_clocks = [["clk_smp", "clk_fab"]]

# Memories, with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset port enters its own domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_toggle*", "u_config_sync.answer_toggle*", "u_config_ring.handshake_clear*", "u_reset_smp.u_sync.stage2*"]
reason = "handshake toggles, the ring side's clear of the handshake and the sample-domain reset state between clk_ring and clk_smp, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.command_opcode*", "u_config_ring.command_address*", "u_config_ring.staging*", "u_config_sync.answer_data*", "u_config_sync.answer_status*"]
reason = "command and answer words are held stable from before their toggle until the other side answers"

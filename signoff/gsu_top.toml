# ============================================================================
# gsu_top.toml : sign-off configuration of the top
# ============================================================================

include = ["signoff/gsu_top.limits.toml", "signoff/gsu_top.sources.toml"]
design  = "design.json"
patience = 4

# Partition views: the routed ones by default. CI points these at the views
# of the placed partition.
[vars]
channel_views   = "build/gsu_channel"

[files]
synth = "build/gsu_top/1_synth.v"
odb   = "build/gsu_top/final.odb"
gds   = "build/gsu_top/final.gds"

# Scan
# The flow swaps every functional register for a scan flop and stitches the
# chains by placement, so the scan ports are rewired after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Crossings in the functional mode
# The top's resets are asynchronous and enter their two-flop synchronizers
# (clocks, resets and constraints chapter); the chain inputs are static in
# this mode, where scan_en = 0 keeps every scan flop's SI unselected.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_reset.noscan_core_reset_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "asynchronous core reset into its synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
to     = ["u_clock_reset.u_link_reset_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "asynchronous link reset into its synchronizer on clk_core"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_channel*.scan_in"]
modes  = ["func"]
reason = "scan chain inputs, static in the functional mode, where scan_en = 0 leaves every scan flop's SI unselected; shifting is tested by the scan flush"

# Link framing
# Packets are framed by their opcode and beat count, so the link's last-beat
# flag is carried by the port list and read by nothing
[[allow]]
what   = "unread_input"
names  = ["link_req_last"]
reason = "link packets are framed by opcode and beat count; the last-beat flag is redundant and left unread"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsu_top_shift.sdc"]

# Partition, hardened once and placed four times. In shift mode scan_clk
# reaches it on its clk_core pin and passes the same trees and vault loop, so
# its views for both modes are the functional views of each corner with the
# chain input pins of the shift view (scripts/merge_views.py), which carry
# their hold arcs.
[[macro]]
name = "gsu_channel"
lef  = "$channel_views/abstract.lef"
gds  = "build/gsu_channel/final.gds"
lib  = { slow = "$channel_views/signoff_slow.lib", typical = "$channel_views/signoff_typical.lib", fast = "$channel_views/signoff_fast.lib" }

# SRAMs
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Vault ports are wires to the partition pins, timed against clk_vaultN
[[timing.port]]
name      = ["vault*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clock inputs
[[timing.port]]
name   = ["clk_core"]
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Static and asynchronous ports, bounded by set_max_delay
[[timing.port]]
name      = ["scan_*", "rst_*", "clk_link_out", "clk_vault*_out"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["rst_*", "clk_link_out", "clk_vault*_out"]
modes     = ["shift"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan shift, every other port against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

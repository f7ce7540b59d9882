# ============================================================================
# gsu_channel.toml : sign-off configuration of the partition
# ============================================================================

include  = "signoff/gsu_channel.limits.toml"
design   = "designs/gsu_channel.json"
patience = 3

# clk_vault is clk_core divided by 4 in the partition, cleared on one
# clk_core edge, so the two keep a fixed phase and their crossings are timed
# as synchronous paths
related_clocks = [["clk_core", "clk_vault"]]

[files]
synth = "build/gsu_channel/1_synth.v"
odb   = "build/gsu_channel/final.odb"
gds   = "build/gsu_channel/final.gds"

# Crossings
[[crossing]]
scheme   = "synchroniser"
from     = ["vault_rst_n"]
modes    = ["func"]
gated_by = ["u_vault_clock.u_vault_reset_sync.reset_reg"]
reason   = "asynchronous vault reset into its two-flop synchronizer on clk_vault, which the core reset clears"

# SRAM models, for the testbench of the whole unit in which the partition
# is checked
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Bench of the partition alone, which sees the return port fields that the
# top masks or ignores
[[extra_bench]]
top       = "gsu_channel_tb"
files     = ["tb/gsu_tb_vault.sv", "tb/gsu_channel_tb.sv"]
plusargs  = ["+test=traffic", "+test=vault_reset", "+test=divider"]
timescale = "1ns/1ps"

# Scan
# The flow swaps every functional register for a scan flop and stitches the
# chains by placement, so the scan ports are rewired after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Element addresses are aligned to the 4-byte minimum element size, so the
# two low bits of each command slot's address are always 0
[[allow]]
what   = "constant_output"
names  = ["vault_cmd_addr[0]", "vault_cmd_addr[1]", "vault_cmd_addr[32]", "vault_cmd_addr[33]",
          "vault_cmd_addr[64]", "vault_cmd_addr[65]", "vault_cmd_addr[96]", "vault_cmd_addr[97]"]
reason = "the two low address bits of every command slot are 0 for 4-byte aligned elements"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gsu_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsu_channel_shift.sdc"]

# Port budgets derived from the top's floorplan (clocks, resets and
# constraints chapter, section 9). The minimum input delays of rsp_ready,
# cfg_* and core_rst are derived from the top's launch (section 9.2) and
# stand in both modes, so each has an entry of its own ahead of the others.
[[timing.port]]
name      = ["rsp_ready"]
modes     = ["func"]
input_ns  = [0.079, 0.6]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.037, 0.6]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["core_rst"]
modes     = ["func"]
input_ns  = [0.116, 0.6]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["req_*", "rsp_*", "div_clear"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Divider output, behind the root buffer at the clk_core pin ahead of the
# tree. The SDC times it from the clock's edge at the pin in both modes,
# within [0, 0.5] ns of that edge. Port budgets count from the mean clock
# arrival at the registers, which the tree puts about 0.34 ns after the pin
# edge at SS, so the budget is the window that the design needs there: the
# divided clock changes within half a clk_core period of the mean arrival
# (clocks, resets and constraints chapter, section 8.2). Runs r23 and r24
# read a minimum of 0 against the pin edge as 0.34 ns against the mean.
[[timing.port]]
name      = ["clk_vault_out"]
modes     = ["func", "shift"]
output_ns = [0.5, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clock inputs
[[timing.port]]
name   = ["clk_core", "clk_vault"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Static and asynchronous ports, bounded by set_max_delay
[[timing.port]]
name      = ["scan_*", "vault_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["vault_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["rsp_ready"]
modes     = ["shift"]
input_ns  = [0.079, 3.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.037, 3.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["core_rst"]
modes     = ["shift"]
input_ns  = [0.116, 3.0]
driver    = "BUFx4_ASAP7_75t_R"

# Scan shift, every other port against scan_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# gsu_channel.toml : sign-off configuration of the partition
# ============================================================================

include  = "signoff/gsu_channel.limits.toml"
design   = "designs/gsu_channel.json"
patience = 3

[files]
synth = "build/gsu_channel/1_synth.v"
odb   = "build/gsu_channel/final.odb"
gds   = "build/gsu_channel/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gsu_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsu_channel_shift.sdc"]

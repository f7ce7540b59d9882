# ============================================================================
# gsu_top.toml : sign-off configuration of the top
# ============================================================================

include = "signoff/gsu_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/gsu_top/1_synth.v"
odb   = "build/gsu_top/final.odb"
gds   = "build/gsu_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsu_top_shift.sdc"]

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

# gsu_top: shared logic, SRAMs and four gsu_channel partitions

kind = "block"
kit  = "asap7"

# Ceiling: twice the top's own logic as planned at RTL freeze, 56,000
# instances (the first plan's 16,000 was corrected to the synthesized size)
cells = 112000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0

# SRAM power for the static IR-drop analysis
[power.macro_mw]
fakeram_256x128    = 3.0
fakeregfile_128x64 = 1.5
fakeram7_64x256    = 1.5

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_link*"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["clk_vault*"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]
optional       = true

# Clocks, scan shift mode
[[timing.clock]]
name           = ["scan_clk*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["*"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

# Link request and response, north edge
[[timing.port]]
name      = ["link_*"]
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Die-switch pass-through bus, west in and east out
[[timing.port]]
name      = ["dsw_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Sustained strided throughput from the workload run
[[goal]]
figure = "bench_gather_gbps"
min    = 32.0

[[goal]]
figure = "bench_scatter_gbps"
min    = 32.0

# Outline at RTL freeze: the die that 52% top utilization gives, with the
# four partitions at 58%
[[goal]]
figure = "die_area_um2"
max    = 123900

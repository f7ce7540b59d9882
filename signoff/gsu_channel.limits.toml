# gsu_channel: vault-channel partition, placed four times in gsu_top

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 21,000 instances
cells = 42000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.0

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_vault*"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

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

# Vault interface, south edge
[[timing.port]]
name      = ["vault_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Outline at RTL freeze: the die that 58% utilization gives
[[goal]]
figure = "die_area_um2"
max    = 10850

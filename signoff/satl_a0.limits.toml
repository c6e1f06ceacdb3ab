# SATL bridge, revision A0: the specification's limits

kind = "block"
kit  = "ihp-sg13g2"

# About 32,000 cells planned; the ceiling is twice that estimate
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "mcu_clk"
modes          = ["func"]
period_ns      = 14.285
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

# USB protocol layer, across a channel
[[timing.port]]
name      = "usb_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

# SATA transport layers, abutting
[[timing.port]]
name      = "sata0_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 5

[[timing.port]]
name      = "sata1_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 5

# Microcontroller channel
[[timing.port]]
name      = "mcu_rx_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "mcu_tx_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_2"
load_ff   = 10

# Every port in every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_2"
load_ff = 10

# Sustained run: both drives at 600 MB/s payload together
[[goal]]
figure = "bench_sata_min_mbps"
min    = 600

# Write cut-through, west handshake to east handshake
[[goal]]
figure = "bench_cut_through_cycles"
max    = 8

# One command IU every two cycles
[[goal]]
figure = "bench_iu_interval_cycles"
max    = 2

# A0 outline: 2,857.68 x 1,632.96 um, B0's outline with the north strip
[[goal]]
figure = "die_area_um2"
min    = 4666000
max    = 4667000

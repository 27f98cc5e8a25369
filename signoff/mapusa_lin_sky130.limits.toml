# Mapusa-LIN, sky130 reference build: the specification's limits at the original 100 MHz
kind = "block"
kit = "sky130hd"
cells = 260000                     # ceiling: twice the corrected estimate of 130,000 logic cells

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_axi", "s_axi_aclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, divided from clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["capture", "shift"]
period_ns = 40.0                   # 25 MHz test clock
uncertainty_ns = [0.05, 0.25]

# PORTS (same share of the period as the IHP budgets)
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

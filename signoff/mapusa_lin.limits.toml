# Mapusa-LIN, IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 260000                     # ceiling: twice the corrected estimate of 130,000 logic cells at TAPS 2

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the SoC grid
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_axi", "s_axi_aclk"]
modes = ["func"]
period_ns = 17.39                  # 57.5 MHz, divided from clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["capture", "shift"]
period_ns = 40.0                   # 25 MHz test clock
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"      # last word minus first word plus one, largest frame, fft_ready high
min = 1024
max = 1024

[[goal]]
figure = "bench_dropped_sweeps"    # back-to-back sweeps with the 64-cycle retrace, none discarded
max = 0

# OUTLINE
# 2:1 core at 52% starting utilization for the frozen netlist: core 2,948.16 x 1,474.20 um,
# die 2,978.88 x 1,489.32 um (4,436,510 um2)
[[goal]]
figure = "die_area_um2"
min = 4390000
max = 4480000

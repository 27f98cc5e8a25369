# PINS
# The data flow runs west to east: ADC in on the west edge, FFT out on the east edge, both along
# the band between the macro rows. AXI sits on the north edge and the test pins on the south edge,
# both over the write-side region west of the rows.
set band_y0 [expr {$core_y0 + $macro_height + $macro_pin_halo}]
set band_y1 [expr {$core_y1 - $macro_height - $macro_pin_halo}]
set west_x0 [expr {$core_x0 + 20.0}]
set west_x1 [expr {$row_x - 20.0}]

set_io_pin_constraint -pin_names [get_ports {adc_*}] -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [get_ports {fft_*}] -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names [get_ports {s_axi_* irq}] -region top:$west_x0-$west_x1
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_*}] -region bottom:$west_x0-$west_x1

# The clock enters at the south-west corner, beside the SoC's clock generator.
place_pin -pin_name clk -layer Metal2 -location [list [expr {$core_x0 + 2.0}] 0] -pin_size {0.3 0.6}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

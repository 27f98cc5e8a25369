source /opt/signoff/sdc.tcl

# KIT
# The sky130 reference keeps its original 100 MHz figures.
if {[llength [get_lib_cells -quiet */sky130_fd_sc_hd__buf_4]]} {
    set clk_period 10.0
    set adc_delay 4.5
    set fft_delay 4.9
    set axi_delay 8.0
    set driver sky130_fd_sc_hd__buf_4
} else {
    set clk_period 8.695
    set adc_delay 3.9
    set fft_delay 4.3
    set axi_delay 7.0
    set driver sg13g2_buf_4
}
set axi_period [expr {2 * $clk_period}]
set divider_gate u_clock_divider/u_gate

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# AXI CLOCK
# clk_axi is defined on the divider's clock gate, one register behind the enable flop, because
# a generated clock on the flop's own output stops the tree builder. Its edges 1, 2 and 5 of clk
# follow the gate's output: high for the first half of every second clk cycle.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins $divider_gate/GCLK]

# The forwarded clock leaves on its own port, and the AXI budgets count from that pin.
create_generated_clock -name s_axi_aclk -source [get_pins $divider_gate/GCLK] \
    -master_clock clk_axi -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Mission mode: the divider's gate and the reset bypass follow their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Mission mode: every functional clock gate follows its enable and every flop takes D.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell $driver [all_inputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[llength [get_lib_cells -quiet */sky130_sram_2kbyte_1rw1r_32x512_8]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
}

# ADC INPUTS
set core_edge [at_mean_arrival clk]
set adc_inputs [get_ports {adc_valid adc_sweep_start adc_ref_* adc_meas_*}]
set_input_delay {*}$core_edge -max $adc_delay $adc_inputs
set_input_delay {*}$core_edge -min 0.0 $adc_inputs

# FFT STREAM
set_input_delay {*}$core_edge -max $fft_delay [get_ports fft_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports fft_ready]
set fft_outputs [get_ports {fft_valid fft_last fft_data*}]
set_output_delay {*}$core_edge -max $fft_delay $fft_outputs
set_output_delay {*}$core_edge -min 0.0 $fft_outputs

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
    s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
    s_axi_rresp* s_axi_rvalid irq}]
set_input_delay -clock s_axi_aclk -max $axi_delay $axi_inputs
set_input_delay -clock s_axi_aclk -min 0.0 $axi_inputs
set_output_delay -clock s_axi_aclk -max $axi_delay $axi_outputs
set_output_delay -clock s_axi_aclk -min 0.0 $axi_outputs

# TEST PORTS
set test_budget [expr {0.25 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_edge -max $test_budget $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# RESETS
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_input_delay -clock s_axi_aclk 0.0 [get_ports s_axi_aresetn]
# rst_n is asynchronous to clk and enters through a two-flop synchronizer, so its path is bounded
# to one clk period instead of timed against an edge, and it has no hold requirement.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn is asynchronous to clk_axi and enters through a two-flop synchronizer, so its path
# is bounded to one clk_axi period instead of timed against an edge, and it has no hold requirement.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

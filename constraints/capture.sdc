source /opt/signoff/sdc.tcl

# KIT
if {[llength [get_lib_cells -quiet */sky130_fd_sc_hd__buf_4]]} {
    set driver sky130_fd_sc_hd__buf_4
} else {
    set driver sg13g2_buf_4
}
set test_period 40.0

# TEST CLOCK
# clk_axi is not defined here: test_mode opens the divider's gate, so the AXI registers see clk.
create_clock -name clk -period $test_period [get_ports clk]

# The open gate forwards clk itself on s_axi_aclk, which is then a clock output like in mission mode.
create_generated_clock -name s_axi_aclk -source [get_ports clk] -divide_by 1 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Stuck-at capture: test_mode opens the divider's gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Stuck-at capture: functional clock gates follow their enables and every flop takes D.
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

# PORTS
# Every data port is held by the tester at a quarter of the test period.
set test_edge [at_mean_arrival clk]
set port_budget [expr {0.25 * $test_period}]
set data_inputs [get_ports {adc_* fft_ready s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
    s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready test_mode scan_en scan_in*}]
set data_outputs [get_ports {fft_valid fft_last fft_data* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
    s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq scan_out*}]
set_input_delay {*}$test_edge -max $port_budget $data_inputs
set_input_delay {*}$test_edge -min 0.0 $data_inputs
set_output_delay {*}$test_edge -max $port_budget $data_outputs
set_output_delay {*}$test_edge -min 0.0 $data_outputs

# RESETS
set resets [get_ports {rst_n s_axi_aresetn}]
set_input_delay {*}$test_edge -max $port_budget $resets
set_input_delay {*}$test_edge -min 0.0 $resets
# Both resets bypass their synchronizers here: they reach the reset pins of the registers that
# clear asynchronously, and the D inputs of the AXI registers that reset at a clk_axi edge.
# They change only while the tester holds the clock, so their paths to the registers are bounded
# to half the test period and have no hold requirement. Their paths to the AXI ready outputs,
# which are held low in reset, keep the port budgets.
set_max_delay -ignore_clock_latency [expr {0.5 * $test_period}] -from $resets -to [all_registers]
set_false_path -hold -from $resets -to [all_registers]

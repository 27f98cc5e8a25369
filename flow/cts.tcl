set input_stage place
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREE
# s_axi_aclk shares its net with clk_axi, and two clocks on one net stop the tree builder
# (CTS-0114), so it is left out here and comes back with the constraints after the tree.
delete_generated_clock [get_clocks s_axi_aclk]

# Leaves of 8 sinks at most for the kit's fanout limit; the SRAM clock pins hang on the same tree
# as the flops, so the macros are balanced with them.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]
detailed_placement

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $design_dir/cts.odb

# REPORT
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max > $design_dir/cts_timing.txt
report_worst_slack -min >> $design_dir/cts_timing.txt
report_tns >> $design_dir/cts_timing.txt
puts [exec cat $design_dir/cts_timing.txt]

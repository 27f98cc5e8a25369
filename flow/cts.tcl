set input_stage place
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREE
# s_axi_aclk shares its net with clk_axi, and two clocks on one net stop the tree builder
# (CTS-0114), so it is left out here and comes back with the constraints after the tree.
delete_generated_clock [get_clocks s_axi_aclk]

# The forwarded clock must leave at the AXI registers' own latency, or the master's inputs
# arrive one tree insertion early (3.9 ns of hold in run T1). The port is taken off the
# gate's net here and driven from a leaf of the clk_axi tree afterwards.
set port_term [$block findBTerm s_axi_aclk]
set gate_net [$port_term getNet]
$port_term disconnect
set port_net [odb::dbNet_create $block s_axi_aclk_port]
$port_net setSigType CLOCK
$port_term connect $port_net

# Leaves of 8 sinks at most for the kit's fanout limit; the SRAM clock pins hang on the same tree
# as the flops, so the macros are balanced with them.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# FORWARDED CLOCK
# A buffer on the leaf net of an AXI read-data register drives the port.
set leaf_net ""
foreach inst [$block getInsts] {
    if {![string match "u_axi_regs/s_axi_rdata*" [string map {\\ ""} [$inst getName]]]} continue
    set leaf_net [[$inst findITerm CLK] getNet]
    set leaf_inst $inst
    break
}
if {$leaf_net eq ""} { error "no AXI read-data register found for the forwarded clock" }
set forward [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] u_forward_clock_buffer]
[$forward findITerm A] connect $leaf_net
[$forward findITerm X] connect $port_net
lassign [$leaf_inst getLocation] leaf_x leaf_y
$forward setLocation $leaf_x $leaf_y
$forward setPlacementStatus PLACED
puts "forwarded clock from [$leaf_net getName]"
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

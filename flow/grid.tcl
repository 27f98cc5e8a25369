set input_stage floorplan
source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]

# SUPPLIES
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps east-west and TopMetal1 straps north-south, which are the block's
# supply pins. TopMetal2 belongs to the SoC grid and stays empty. Metal5 runs parallel to the
# rails, so the rails reach TopMetal1 by stacked vias, and the Metal5 straps sit mid-row, clear
# of those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The stock grid never reaches the macros' Metal4 supply pins: Metal5 straps across each macro join
# VDD!, VDDARRAY! and VSS!, and the core's TopMetal1 straps join those.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE -halo 2.0 \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $design_dir/grid.odb

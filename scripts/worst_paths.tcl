# Run as: openroad -no_init -exit scripts/worst_paths.tcl, with DESIGN_DIR set. Worst setup slack of the
# path groups that the plan names, func mode, slow corner, placement parasitics.
set input_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# GROUPS
# name, start cells, end pins
set groups {
    {sram_read   u_buffer/u_bank*/u_macro               u_buffer/*/D}
    {walk_loop   u_resampler/u_walk/*                   u_resampler/u_walk/*/D}
    {unwrap_loop u_arm_*/u_unwrap/*                     u_arm_*/u_unwrap/*/D}
    {cordic      u_arm_*/u_cordic/*                     u_arm_*/u_cordic/*/D}
    {resolve     *                                      u_resolve/*/D}
    {weights     *                                      u_weights/*/D}
    {combiner    *                                      u_combine/*/D}
    {resampler   *                                      u_resampler/*/D}
    {axi         u_axi_regs/*                           */D}
}
puts [format "%-12s %9s  %s" group slack_ns endpoint]
foreach group $groups {
    lassign $group name from to
    set from_cells [get_cells -quiet $from]
    set to_pins [get_pins -quiet $to]
    if {[llength $from_cells] == 0 || [llength $to_pins] == 0} {
        puts [format "%-12s %9s  %s" $name none "pattern matches nothing"]
        continue
    }
    set paths [find_timing_paths -from $from_cells -to $to_pins -path_delay max -corner slow -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-12s %9s  %s" $name none "no path found"]
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-12s %9.3f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set input_stage synth
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
set block [ord::get_db_block]

# NETLIST CLEANUP
# ABC's buffers are removed here, and repair after placement buffers what the layout needs.
remove_buffers
source $::env(PROJECT_DIR)/flow/scan.tcl

# CELL AREA
# The outline is sized from the netlist as it enters the floorplan, scan flops included.
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area $area
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} { error "expected 8 SRAM macros, found [llength $macros]" }

# OUTLINE
# Core area at the starting utilization, width twice the height, on whole rows and sites.
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + 8 * $macro_area) / $utilization}]
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]

# Margins of two rows north and south and twice that east and west, on the site grid, keep the die
# close to 2:1 and leave room for the pins.
set margin_y 7.56
set margin_x 15.36
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "cell area %.0f um2, core %.2f x %.2f um (%.0f um2)" $cell_area $core_width $core_height \
    [expr {$core_width * $core_height}]]

# TRACKS
# The platform's tracks miss the cells' pin grid: 0.48 across and 0.42 along, as the cells are drawn.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

source $::env(PROJECT_DIR)/flow/macros.tcl
source $::env(PROJECT_DIR)/flow/pins.tcl

write_db $design_dir/floorplan.odb

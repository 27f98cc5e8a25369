# Run as: openroad -no_init -exit scripts/cells_by_unit.tcl, with UNITS_DB set. Prints cells and area by unit.
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set count [dict create]
set area [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set path [split [string map {\\ ""} [$inst getName]] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$unit eq "u_resampler" && [llength $path] > 2} { set unit [join [lrange $path 0 1] /] }
    if {[string match "u_buffer*" $unit]} { set unit u_buffer }
    dict incr count $unit
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match sg13g2_sdf* [$master getName]]} { dict incr flops $unit }
}
set total 0
set total_area 0.0
puts [format "%-28s %8s %8s %12s" unit cells flops area_um2]
foreach unit [lsort [dict keys $count]] {
    set f [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    puts [format "%-28s %8d %8d %12.0f" $unit [dict get $count $unit] $f [dict get $area $unit]]
    incr total [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-28s %8d %8s %12.0f" total $total "" $total_area]

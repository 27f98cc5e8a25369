set design_dir [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/mapusa_lin"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$design_dir/place.odb"}]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

set passed 0
set failed 0
proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name"
    } else {
        incr failed
        puts "FAIL $name $detail"
    }
}
proc um {value} { return [expr {$value / double($::units)}] }
proc plain {name} { return [string map {\\ ""} $name] }

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts "checking $database"

# OUTLINE
set ratio [expr {double([$core dx]) / [$core dy]}]
check "core aspect [format %.3f $ratio]" [expr {abs($ratio - 2.0) < 0.01}] "(width must be twice the height)"
set ratio [expr {double([$die dx]) / [$die dy]}]
check "die aspect [format %.3f $ratio]" [expr {abs($ratio - 2.0) < 0.02}]

# UTILIZATION
# At the floorplan the cells are those of the netlist. Once placed, repair has added its own.
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
set unplaced {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} { incr placed_cells } else { lappend unplaced [plain [$inst getName]] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set stage [expr {$placed_cells ? "placed" : "floorplan"}]
if {$stage eq "floorplan"} {
    check "starting utilization [format %.3f $used]" [expr {abs($used - $utilization) <= 0.005}] "(target $utilization)"
} else {
    check "placed utilization [format %.3f $used]" [expr {$used < 0.70}] "(repair grew the design beyond the floorplan's room)"
    check "every cell placed" [expr {[llength $unplaced] == 0}] "([llength $unplaced], first [lindex $unplaced 0])"
}

# MACRO ROWS
check "eight SRAM macros" [expr {[llength $macros] == 8}] "(found [llength $macros])"
set row_x0 1e9
set row_x1 -1e9
foreach bank {0 1} {
    set row {}
    foreach inst $macros {
        if {![regexp "u_bank${bank}_(phase|meas)_(even|odd)/" [plain [$inst getName]] -> array parity]} continue
        set box [$inst getBBox]
        lappend row [list [um [$box xMin]] "${array}_$parity" $inst]
        set row_x0 [expr {min($row_x0, [um [$box xMin]])}]
        set row_x1 [expr {max($row_x1, [um [$box xMax]])}]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        if {$bank == 0} {
            check "bank 0 $array $parity R0 on the north edge" \
                [expr {$orientation eq "R0" && abs([um [$box yMax]] - $core_y1) < 0.01}] "($orientation, top at [um [$box yMax]])"
        } else {
            check "bank 1 $array $parity MX on the south edge" \
                [expr {$orientation eq "MX" && abs([um [$box yMin]] - $core_y0) < 0.01}] "($orientation, bottom at [um [$box yMin]])"
        }
        check "bank $bank $array $parity fixed and inside the core" \
            [expr {$status in {FIRM LOCKED COVER} && [um [$box xMin]] >= $core_x0 && [um [$box xMax]] <= $core_x1}] "($status)"
    }
    set order {}
    foreach entry [lsort -real -index 0 $row] { lappend order [lindex $entry 1] }
    check "bank $bank order west to east" [expr {$order eq {phase_even phase_odd meas_even meas_odd}}] "($order)"
}

# KEEP-OUTS
# No cell may sit in the strip in front of a row's pins.
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set strips [list [list $row_x0 [expr {$core_y1 - $macro_height - $macro_pin_halo}] $row_x1 [expr {$core_y1 - $macro_height}]] \
                 [list $row_x0 [expr {$core_y0 + $macro_height}] $row_x1 [expr {$core_y0 + $macro_height + $macro_pin_halo}]]]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[um [$box xMin]] <= $x0 + 0.01 && [um [$box xMax]] >= $x1 - 0.01 && [um [$box yMin]] <= $y0 + 0.01 \
                && [um [$box yMax]] >= $y1 - 0.01 && ![$blockage isSoft]} { incr covered }
    }
}
check "pin-side keep-outs of $macro_pin_halo um blocked" [expr {$covered == 2}] "($covered of 2 strips)"
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01} {
            lappend intruders [plain [$inst getName]]
        }
    }
}
check "no cell in a pin-side keep-out" [expr {[llength $intruders] == 0}] "([llength $intruders], first [lindex $intruders 0])"

# PINS
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set band_y0 [expr {$core_y0 + $macro_height + $macro_pin_halo}]
set band_y1 [expr {$core_y1 - $macro_height - $macro_pin_halo}]
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
    }
    set west [expr {$x - $die_x0 < 1.0}]
    set east [expr {$die_x1 - $x < 1.0}]
    set south [expr {$y - $die_y0 < 1.0}]
    set north [expr {$die_y1 - $y < 1.0}]
    switch -glob -- $name {
        adc_* { set ok [expr {$west && $y >= $band_y0 && $y <= $band_y1}] }
        fft_* { set ok [expr {$east && $y >= $band_y0 && $y <= $band_y1}] }
        s_axi_* - irq { set ok [expr {$north && $x < $row_x0}] }
        clk { set ok [expr {($south || $west) && hypot($x - $core_x0, $y - $die_y0) < 50.0}] }
        rst_n - test_mode - scan_* { set ok [expr {$south && $x < $row_x0}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend misplaced "$name ([format %.1f $x], [format %.1f $y])" }
}
check "pins on their edges" [expr {[llength $misplaced] == 0}] "([llength $misplaced]: [lrange $misplaced 0 3])"

# LAYERS
set top_signal [lindex [split $signal_layers -] 1]
check "signals end on TopMetal1" [expr {$top_signal eq "TopMetal1"}] "($signal_layers)"
check "signal pins on Metal2 and Metal3" [expr {[lsort [dict keys $pin_layers]] eq {Metal2 Metal3}}] "([dict keys $pin_layers])"
set top_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} { dict set top_layers [$layer getName] 1 }
        }
    }
}
if {[dict size $top_layers]} {
    check "supply grid keeps off TopMetal2" [expr {![dict exists $top_layers TopMetal2]}]
    check "supply grid uses Metal1, Metal5 and TopMetal1" \
        [expr {[dict exists $top_layers Metal1] && [dict exists $top_layers Metal5] && [dict exists $top_layers TopMetal1]}] \
        "([dict keys $top_layers])"
}

# SCAN
set plain_flops {}
set free_enables 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*df* $master]} continue
    incr flops
    if {$master ne "sg13g2_sdfrbp_1"} { lappend plain_flops "[plain [$inst getName]] ($master)" }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { incr free_enables }
}
check "every flop is sg13g2_sdfrbp_1 ($flops flops)" [expr {$flops > 0 && [llength $plain_flops] == 0}] \
    "([llength $plain_flops], first [lindex $plain_flops 0])"
check "every scan enable connected" [expr {$free_enables == 0}] "($free_enables free)"

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

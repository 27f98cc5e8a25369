# SCAN STITCHING
# Eight chains by placement: the flops are cut into eight slices west to east, and each chain
# snakes through its slice in strips, from the south edge where the test pins are. The
# synchronizers' flops open their chains, so that no chain ends on a synchronizer's first stage.
set chains 8
set strip [expr {round(60.0 * $units)}]
set flops {}
set openers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    lassign [$inst getLocation] x y
    if {[regexp {reset} [$inst getName]]} {
        lappend openers [list $x $y $inst]
    } else {
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops] + [llength $openers]) / $chains))}]
set heads {}
set index 0
foreach entry [lsort -integer -index 0 $openers] {
    dict lappend heads [expr {$index % $chains}] [lindex $entry 2]
    incr index
}

proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_flops [expr {[dict exists $heads $chain] ? [dict get $heads $chain] : {}}]
    set count [expr {$per_chain - [llength $chain_flops]}]
    set slice [lrange $flops $first [expr {$first + $count - 1}]]
    incr first $count

    # Snake north in even strips and south in odd ones (lsort is stable).
    set ordered {}
    foreach entry $slice {
        lassign $entry x y inst
        set band [expr {$x / $strip}]
        lappend ordered [list $band [expr {$band % 2 ? -$y : $y}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    foreach entry $ordered { lappend chain_flops [lindex $entry 2] }

    # scan_in[i] to the first flop, each Q to the next SCD, the last Q to scan_out[i].
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $chain_flops {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $previous
        set previous [output_net [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
    }

    # The RTL ties scan_out low: the tie gives way to the chain's last Q.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $chain_flops] flops"
}
if {$first < [llength $flops]} { error "[expr {[llength $flops] - $first}] flops left out of the chains" }

# Extraction runs in a session of its own, because OpenRCX reorders the wires of the database it
# reads, and the detailed router then misreads a turn into a point with a wire extension as a
# diagonal (DRT-1010, run R4's first ECO).
set ::clock_tree_built 1
set corners [list $::env(EXTRACT_CORNER)]
set input_stage $::env(EXTRACT_INPUT)
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/parasitics.tcl
set_propagated_clock [all_clocks]
set stem $design_dir/$::env(EXTRACT_OUTPUT)
read_extracted_parasitics $::env(EXTRACT_CORNER) $stem.spef

# PARTLY ROUTED AND UNROUTED NETS
# A driver whose net is only partly annotated has an open wire, and the report lists each one with
# its unannotated loads indented below it. A driver without any annotation is an unloaded output
# (Q_N, the SRAMs' unread ports, unread inputs) unless its net joins another pin: such a net has no
# wire at all. Run R6's flow counted every unannotated driver as unloaded and so passed a net that
# repair_design had added without a route (u_buffer/net28229).
report_parasitic_annotation -report_unannotated > $stem.annotation
set block [ord::get_db_block]
set partial {}
set unrouted {}
set unannotated_count -1
set listed 0
set listing ""
foreach line [split [exec cat $stem.annotation] \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
        set listing unannotated
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set listing partial
        continue
    }
    if {$listing eq "partial" && [regexp {^ (\S+)$} $line -> name]} { lappend partial $name }
    if {$listing eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set sta_net [get_nets -quiet -of_objects $pin]
            set net [expr {$sta_net eq "" ? "NULL" : [sta::sta_to_db_net $sta_net]}]
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "unannotated driver $name not found" }
            set net [$bterm getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted $name
        }
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} [exec cat $stem.annotation] -> count] || $count != [llength $partial]} {
    error "annotation report of $stem not parsed"
}
if {$unannotated_count < 0 || $unannotated_count != $listed} {
    error "unannotated drivers of $stem not parsed"
}
# The drivers of open nets, one a line, for the ECO's repair of open nets.
set open_file [open $stem.open w]
foreach name [concat $partial $unrouted] { puts $open_file $name }
close $open_file

# TIMING
# In func mode as sign-off times it, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
set report [open $stem.timing w]
puts $report [format "setup WNS %.4f ns TNS %.4f ns, hold WNS %.4f ns, %d partly annotated drivers, %d unrouted" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [llength $partial] \
    [llength $unrouted]]
close $report
puts [exec cat $stem.timing]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $stem.endpoints
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $stem.endpoints
if {[info exists ::env(EXTRACT_COMPLETE)]} {
    if {[llength $unrouted]} { error "unrouted: [join [lrange $unrouted 0 19] {, }]" }
    if {[llength $partial]} { error "partly routed: [join [lrange $partial 0 19] {, }]" }
}

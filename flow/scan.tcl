# SCAN REPLACEMENT
# The kit's grid makes scan_replace crash, so it runs here, before the power grid.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Every register must be the one scan flop that the test plan names.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en has no net" }
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_*df* $name]} continue
    if {![string match sg13g2_*dfrbp* $name]} { error "[$inst getName] is a $name, which has no sg13g2_sdfrbp_1 twin" }
    if {$name ne "sg13g2_sdfrbp_1"} { $inst swapMaster $scan_master }
    # Shift enables come from the port now, and the chains are stitched after global placement.
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
    incr flops
}
puts "scan flops: $flops"

# Scan chains by placement. The flops are ordered along a serpentine of horizontal bands and
# cut into as many runs as the level has scan_in ports, so each chain covers one compact
# region. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
# The level's own chains start at the scan_in ports that drive nothing yet. At the top the
# other ports already lead to the partitions' chains.
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]]} continue
    $bterm getName
}]]
set chains [llength $chain_ports]
set chain_length [expr {int(ceil(double([llength $flops]) / $chains))}]
# Chains over 400 flops are still stitched, so the level can be placed, and the floorplan
# check reports them.
if {$chain_length > 400} {
    puts "WARNING: [llength $flops] scan flops need [expr {int(ceil([llength $flops] / 400.0))}] chains, the level has $chains"
}

set band [expr {[ord::microns_to_dbu 10.0]}]
set keyed {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
}
set keyed [lsort -integer -index 1 $keyed]
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]

set index 0
foreach port $chain_ports {
    regexp {\[(\d+)\]} $port -> chain
    set members [lrange $ordered [expr {$index * $chain_length}] [expr {($index + 1) * $chain_length - 1}]]
    incr index

    set scan_in [$block findBTerm $port]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low, and the last flop of the chain takes over the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $chain: [llength $members] flops"
}

# Faults for the floorplan checker: the placed bank with one fault of each kind that the
# checker must report, written to build/dir_bank/faults.odb
read_db build/dir_bank/place.odb
set block [ord::get_db_block]

# A register file turned upside down
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set macro [lindex $macros 0]
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

# A buffer inside the halo, next to the macro's pin edge
set buffer [lindex [lmap inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
}] 0]
set box [$macro getBBox]
$buffer setLocation [expr {[$box xMax] + 100}] [$box yMin]

# A lookup pin on the north edge, and two result bits swapped
set die [$block getDieArea]
place_pin -pin_name lk_valid -layer M5 -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]] \
    -pin_size {0.024 0.5} -force_to_die_boundary
set spots {}
foreach pin {{rs_ttag[0]} {rs_ttag[1]}} {
    set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
    lappend spots [list [[$box getTechLayer] getName] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
}
foreach pin {{rs_ttag[1]} {rs_ttag[0]}} spot $spots {
    lassign $spot layer y width
    place_pin -pin_name $pin -layer $layer -location [list [ord::dbu_to_microns [$die xMax]] $y] \
        -pin_size [list 0.5 $width] -force_to_die_boundary
}

# The first flop of chain 1 fed from the end of chain 0
set first [lindex [lmap iterm [[[$block findBTerm {scan_in[1]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
}] 0]
$first disconnect
$first connect [[$block findBTerm {scan_out[0]}] getNet]

write_db build/dir_bank/faults.odb

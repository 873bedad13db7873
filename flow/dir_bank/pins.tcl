# Directory bank pins, all on the east edge that faces the tracker
source flow/stages/level.tcl
read_db $build/floorplan.odb
source flow/stages/pin_rows.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set keepouts [strap_keepouts M6 {*}$grid_m6 $core_bottom $core_top]

# Groups from south to north. Flits to the egress come first, because the strip lies south
# of every bank. Results and victims to the tracker and lookups from it follow, low enough
# to face the tracker from bank 0. Clock, configuration, BIST and test pins take the rest.
set egress [port_bits {mreq_valid mreq_flit cmp_valid cmp_flit}]
set results [port_bits {rs_valid rs_kind rs_ttag rs_targets rs_snoop_op rs_owner_valid rs_owner rs_forward
    rs_grant rs_bias rs_state rs_sharers rs_uncorrectable vic_valid vic_slot vic_home vic_set vic_tag
    vic_state vic_owner vic_sharers}]
set lookups [port_bits {lk_valid lk_kind lk_ttag lk_home lk_set lk_tag lk_req lk_agent lk_txn lk_state
    lk_owner lk_sharers}]
set control [port_bits {clk rst_n bank_id init_done cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid
    cfg_rdata bist_mode bist_valid bist_write bist_addr bist_data bist_fail scan_en test_mode scan_in scan_out}]

set pins [concat $egress $results $lookups $control]
set unplaced [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getName] in $pins || [$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {$unplaced} {
    error "$unplaced ports have no place in the pin plan"
}

set pitch [expr {($core_top - $core_bottom - 2.0) / [llength $pins]}]
set lo [expr {$core_bottom + 1.0}]
foreach group [list $egress $results $lookups $control] {
    set hi [expr {$lo + $pitch * ([llength $group] - 1)}]
    place_pin_row east $group $lo $hi $pin_layers $keepouts
    set lo [expr {$hi + $pitch}]
}

# Pin positions for the tracker, which faces every bank with the same order
set listing [open $build/pins.txt w]
puts $listing "die [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]"
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        puts $listing "[$bterm getName] [[$box getTechLayer] getName] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
}
close $listing

write_db $build/pins.odb

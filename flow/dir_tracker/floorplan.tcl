# Tracker floorplan: outline, payload register files, rows and taps
source flow/stages/level.tcl
source flow/stages/outline.tcl
if {[llength $macros] != 2} {
    error "expected 2 register files, found [llength $macros]"
}

# Payload register files at the south end, next to dispatch. The west one is MY and the east
# one R0, so both pin edges face the channel between them. The row grid and the M4 tracks meet
# every 2.16 um, which sets the height.
set pair_width [expr {2 * $macro_width + $pin_channel}]
set west_x [expr {round(($core_margin + ($core_width - $pair_width) / 2) / $site_width) * $site_width}]
set east_x [expr {ceil(($west_x + $macro_width + $pin_channel) / $site_width) * $site_width}]
set macro_y [expr {ceil($core_margin / 2.16) * 2.16}]
place_macro -macro_name [[lindex $macros 0] getName] -location [list $west_x $macro_y] -orientation MY -exact
place_macro -macro_name [[lindex $macros 1] getName] -location [list $east_x $macro_y] -orientation R0 -exact

# Rows and taps, cut back by the halo around the register files
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb

# Directory bank floorplan: outline, register files, rows and taps
source flow/stages/level.tcl

source flow/stages/outline.tcl
if {[llength $macros] != 8} {
    error "expected 8 register files, found [llength $macros]"
}
set stack_height [expr {2 * $macro_height}]
if {$core_height < $stack_height + 2 * $macro_halo} {
    error "core height $core_height um is below the register file stack"
}

# Register files
# Column w holds way w, the host sub-table in the lower row and the device sub-table in the
# upper one. From the west edge the columns are MY, R0, MY, R0, so each pair's pin edges face
# one channel and a pin of a sub-table sits at the same height on both sides of it. The stack's
# height is on a 2.16 um grid, which puts the pins on M4 tracks and the macros on the row grid.
set column_x [list $core_margin]
lappend column_x [expr {ceil(([lindex $column_x 0] + $macro_width + $pin_channel) / $site_width) * $site_width}]
lappend column_x [expr {ceil(([lindex $column_x 1] + $macro_width) / $site_width) * $site_width}]
lappend column_x [expr {ceil(([lindex $column_x 2] + $macro_width + $pin_channel) / $site_width) * $site_width}]
set stack_y [expr {round(($core_margin + ($core_height - $stack_height) / 2) / 2.16) * 2.16}]
set orientations {MY R0 MY R0}

foreach inst $macros {
    if {![regexp {_(h|d)(\d)/} [$inst getName] -> table way]} {
        error "register file [$inst getName] names no sub-table and way"
    }
    set y [expr {$stack_y + ($table eq "d" ? $macro_height : 0)}]
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $way] $y] \
        -orientation [lindex $orientations $way] -exact
}

# Rows cut back from the sides of the register file block that face logic, then the taps,
# which also cut the rows by the halo around each register file
proc cut_rows {left bottom right top} {
    set block [ord::get_db_block]
    lassign [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}] left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] x y
        set end [expr {$x + [$row getSiteCount] * $width}]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        set before [expr {($left - $x) / $width}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $before $width
        }
        set start [expr {$x + (($right - $x + $width - 1) / $width) * $width}]
        if {$end > $start} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($end - $start) / $width}] $width
        }
    }
}
set stack_left [lindex $column_x 0]
set stack_right [expr {[lindex $column_x 3] + $macro_width}]
set stack_top [expr {$stack_y + $stack_height}]
cut_rows $stack_right $stack_y [expr {$stack_right + $logic_halo}] $stack_top
cut_rows $stack_left [expr {$stack_y - $logic_halo}] [expr {$stack_right + $logic_halo}] $stack_y
cut_rows $stack_left $stack_top [expr {$stack_right + $logic_halo}] [expr {$stack_top + $logic_halo}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb

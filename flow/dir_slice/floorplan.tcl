# Slice top floorplan. The tracker stands in the middle on the strip, banks 0 and 2 west of it
# and banks 1 and 3 east, mirrored, so every bank faces the tracker with its pins. The strip
# holds ingress in the west, egress in the east and the rest of the top's logic between.
source flow/stages/level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_verilog $build/synth/$level.v
# Liberty comes after the link, in setup.tcl, so the link's complaint about missing views is moot.
suppress_message ORD 2011
link_design $level
source flow/stages/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set bank [$db findMaster dir_bank]
set tracker [$db findMaster dir_tracker]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set tracker_width [ord::dbu_to_microns [$tracker getWidth]]
set tracker_height [ord::dbu_to_microns [$tracker getHeight]]

# Widths: two banks, the tracker and two channels. Heights: the strip, which holds all of the
# top's logic, then two banks.
proc on_grid {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
set bank_pitch [on_grid $bank_height $stack_grid]
set west_x $core_margin
set tracker_x [on_grid [expr {$west_x + $bank_width + $partition_channel}] 0.432]
set east_x [on_grid [expr {$tracker_x + $tracker_width + $partition_channel}] 0.432]
if {$tracker_x - $west_x - $bank_width > 12.0 || $east_x - $tracker_x - $tracker_width > 12.0} {
    error "a channel beside the tracker is over 12 um"
}
set core_width [on_grid [expr {$east_x + $bank_width - $core_margin}] 0.054]
set stack_height [expr {max($bank_pitch + $bank_height, $tracker_height)}]
set strip_height [expr {max($strip_min_height, $cell_area / $strip_utilization / $core_width)}]
set strip_top [on_grid [expr {$core_margin + $strip_height}] $stack_grid]
set core_height [on_grid [expr {$strip_top - $core_margin + $stack_height + $partition_halo}] 0.27]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Partitions
place_macro -macro_name u_bank0 -location [list $west_x $strip_top] -orientation R0 -exact
place_macro -macro_name u_bank2 -location [list $west_x [expr {$strip_top + $bank_pitch}]] -orientation R0 -exact
place_macro -macro_name u_tracker -location [list $tracker_x $strip_top] -orientation R0 -exact
place_macro -macro_name u_bank1 -location [list $east_x $strip_top] -orientation MY -exact
place_macro -macro_name u_bank3 -location [list $east_x [expr {$strip_top + $bank_pitch}]] -orientation MY -exact

puts [format "die %.2f x %.2f um, strip %.2f um, top cells %.1f um2" $die_width $die_height \
    [expr {$strip_top - $core_margin}] $cell_area]

# No rows in the bank columns above the strip. In run 24 the global placer left one register
# in the 6.75 um gap between banks 0 and 2 despite the soft blockage below, 80 um from its
# clock leaf in the strip, and its clock slew broke the limit. A hard blockage there instead
# failed the legality check on the taps that stood under it. No cell needs
# the gaps between stacked banks or the halo above them, since the channel repeaters run down
# the channels and along the band above the tracker. Sites without a row are closed to the
# global and the detailed placer alike, and the taps then leave the columns out too.
set dbu [$block getDbUnitsPerMicron]
set columns [list $west_x [expr {$west_x + $bank_width}] $east_x [expr {$east_x + $bank_width}]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round($strip_top * $dbu)} continue
    set site [$row getSite]
    set spacing [$row getSpacing]
    set pieces {}
    set start [$box xMin]
    foreach {west east} $columns {
        set west [expr {round($west * $dbu)}]
        set east [expr {round($east * $dbu)}]
        lappend pieces $start [expr {$start + ($west - $start) / $spacing * $spacing}]
        set start [expr {$start + (($east - $start + $spacing - 1) / $spacing) * $spacing}]
    }
    lappend pieces $start [$box xMax]
    set name [$row getName]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set part 0
    foreach {from to} $pieces {
        set sites [expr {($to - $from) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site $from $y $orient $direction $sites $spacing
            incr part
        }
    }
    incr cut
}
puts "rows cut out of the bank columns: $cut"

# Rows and taps around the partitions
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# The top's logic stays in the strip. Left free, the placer filled the channels and the gaps
# between stacked banks with a third of the top's registers, far from the strip and from
# each other, and no cell there could be reached across the partitions except on M7. A soft
# blockage over everything above the strip keeps the global placer out, while buffers that
# repair adds later may still be legalized in the channels.
set core_top [expr {$core_margin + $core_height}]
set above [odb::dbBlockage_create $block [expr {round($core_margin * $dbu)}] [expr {round($strip_top * $dbu)}] \
    [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round($core_top * $dbu)}]]
$above setSoft

write_db $build/floorplan.odb

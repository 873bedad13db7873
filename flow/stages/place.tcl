# Repair at SS and FF, legalization and the checks that stop the flow
source flow/stages/level.tcl
read_db $build/global.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
read_sdc flow/$level/$level.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

source flow/stages/place_checks.tcl

report_worst_slack -max -digits 1 > $build/reports/place_setup.rpt
report_tns -digits 1 >> $build/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} -digits 1 >> $build/reports/place_setup.rpt
report_worst_slack -min -digits 1 > $build/reports/place_hold.rpt
report_cell_usage -file $build/reports/place_cells.rpt

# Placed area, and the share of each threshold flavor, SLVT at most 32%
set cell_area 0.0
set macro_area 0.0
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set listing [open $build/reports/place_area.rpt w]
puts $listing [format "standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set total [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
    puts $listing [format "%-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $listing

write_db $build/place.odb

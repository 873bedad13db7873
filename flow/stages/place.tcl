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
report_design_area > $build/reports/place_area.rpt
report_cell_usage -file $build/reports/place_cells.rpt

# Share of each threshold flavor among the standard cells, SLVT at most 32%
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set listing [open $build/reports/place_flavors.rpt w]
dict for {flavor count} $flavors {
    puts $listing [format "%-2s %6d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $listing

write_db $build/place.odb

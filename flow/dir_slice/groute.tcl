# Top global routing. Nothing is repaired here yet: the top's cells spread into the channels
# and the region above the tracker, so paths between them miss by hundreds of ps after
# routing, and repair of setup, and then of hold alone, each ran for over 40 minutes without
# finishing. Slew and hold were repaired at the tree. That is a placement problem, and it is
# listed as one.
source flow/stages/level.tcl
read_db $build/cts.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
# The tree was built for M5's resistance and its branches to the partitions are long, so the
# clock routes on M5 to M7. On the lower layers its arrivals moved by up to 300 ps, and hold
# repair after global routing had not ended after half an hour.
set_routing_layers -signal $min_layer-$max_layer -clock M5-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
foreach {layer adjustment} [expr {[info exists layer_adjustments] ? $layer_adjustments : {}}] {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/groute_before_repair.rpt
report_worst_slack -min -digits 1 >> $build/reports/groute_before_repair.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_worst_slack -max -digits 1 > $build/reports/groute_setup.rpt
report_tns -digits 1 >> $build/reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 >> $build/reports/groute_setup.rpt
report_worst_slack -min -digits 1 > $build/reports/groute_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_drv.rpt

write_guides $build/groute.guide
write_db $build/groute.odb

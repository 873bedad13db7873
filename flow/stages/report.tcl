# Placed timing of one sign-off mode with ideal clocks. Setup binds at SS and hold at FF.
source flow/stages/level.tcl
read_db $build/place.odb
source flow/stages/setup.tcl

set mode $::env(SIGNOFF_MODE)
read_sdc flow/$level/$level.sdc
estimate_parasitics -placement

set report $build/reports/place_$mode.rpt
puts "mode $mode"
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
puts [exec head -n 4 $report]

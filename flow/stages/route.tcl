# Detailed routing, then filler cells. ASAP7 states no antenna rules, so none are repaired.
source flow/stages/level.tcl
read_db $build/groute.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
    -droute_end_iter 64 -verbose 1

write_db $build/route_unfilled.odb

# Fill every gap in the rows, decaps first. The filler placer matches each gap's threshold
# implant to its neighbors, so it needs fillers of all three flavors.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

set violations [detailed_route_num_drvs]
set listing [open $build/reports/route_summary.rpt w]
puts $listing "router violations $violations"
close $listing
if {![design_is_routed]} {
    error "the design has unrouted nets"
}
write_db $build/route.odb
write_def $build/route.def

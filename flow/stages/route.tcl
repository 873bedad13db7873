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

# Where the router ends with violations, the nets that they name are routed again from their
# guides with the rest of the design in place, at most twice. In run 24 the top's router
# ended after 61 iterations on one short, a jog of a wire into bank 2's obstruction beside
# the pin that it served, all of whose neighbours were routed in the same pass.
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $build/reports/route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
    close $report
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        break
    }
    puts "route: round $round routes again [llength $nets] nets named by [detailed_route_num_drvs] violations"
    file copy -force $build/reports/route_drc.rpt $build/reports/route_drc_$round.rpt
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
        -droute_end_iter 64 -verbose 1
}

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

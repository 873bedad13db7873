# Slew repair of a routed partition on its extracted wires, as an ECO.
# Detailed routing does not repeat from run to run on this machine: run 30's tracker routed
# other wires than run 28's from the same global routes. A net that the router ran long can
# then leave its far pins over the kit's 320 ps slew where the global routes' estimate had
# room. Run 30's tracker left ten pins at up to 333 ps behind an SLVT BUFx6f driving 25 loads,
# which the eco stage's flavor swaps cannot mend. Where the extracted routed design has a slew
# violator, this stage repairs it: repair_design on the extracted wires, only the new and resized
# cells placed, then the whole design routed again and filled, and the stage stops if any
# violator is left. With no violator the routed database is copied on unchanged.
source flow/stages/level.tcl
read_db $build/route.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Via resistances of the platform's RC table, which the technology LEF leaves out, as in the
# eco stage, for extraction only: the database is written with the technology's own values.
set via_resistance {}
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set object [[ord::get_db_tech] findLayer $layer]
    lappend via_resistance $object [$object getResistance] $ohms
}
proc via_resistance {column} {
    foreach {object own table} $::via_resistance {
        $object setResistance [expr {$column eq "table" ? $table : $own}]
    }
}
via_resistance table
define_process_corner -ext_model_index 0 X
proc extract {build} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $build/drv.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/drv.spef
    }
}
extract $build
report_check_types -max_slew -max_capacitance -violators > $build/reports/drv_before.rpt
set before [sta::max_slew_violation_count]
set listing [open $build/reports/drv_summary.rpt w]
puts $listing "slew violators on the routed wires: $before"

# Extraction rewrites the wires that it reads (run 31's bank, written from this session after
# extraction, failed sign-off's routing, DRC and LVS checks), so no database is written from a
# session after an extraction: with no violator the routed database is copied unchanged.
if {$before == 0} {
    close $listing
    file copy -force $build/route.odb $build/drv.odb
    file copy -force $build/route.def $build/drv.def
    exit
}

# Every cell as it stands, to tell the new and resized ones after repair
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
foreach {layer adjustment} [expr {[info exists layer_adjustments] ? $layer_adjustments : {}}] {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
repair_design -slew_margin 10 -cap_margin 10

# Only new and resized cells move: the rest are locked for legalization and placed again after.
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts $listing "cells added or resized: $changed, removed: $removed"

# The design is routed again in full, as in the global and detailed routing stages. Routing only
# the changed nets with the other wires kept did not serve: on run 30's tracker the detailed
# router took up every net again over the old wires (1.1 million violations a third of the way
# through its first pass, and 24 GB). The clock routes at normal spacing, as at global routing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_report_file $build/reports/congestion_drv.rpt -congestion_iterations 100
detailed_route -output_drc $build/reports/drv_drc.rpt -output_maze $build/logs/drv_maze.log \
    -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $build/reports/drv_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
    close $report
    set again {}
    foreach name $names {
        set net [$block findNet [string map {\\ {}} [string range $name 4 end]]]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            lappend again $net
        }
    }
    if {![llength $again]} {
        break
    }
    foreach net $again {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build/reports/drv_drc.rpt -output_maze $build/logs/drv_maze.log \
        -droute_end_iter 64 -verbose 1
}
set violations [detailed_route_num_drvs]
puts $listing "router violations $violations"

# Fill again, as the route stage does
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
if {![design_is_routed]} {
    error "the design has unrouted nets after the slew repair"
}

# The repaired design is written before its wires are extracted, and takes the stage's name only
# if no violator is left.
via_resistance own
write_db $build/drv_candidate.odb
write_def $build/drv_candidate.def
via_resistance table
extract $build
report_check_types -max_slew -max_capacitance -violators > $build/reports/drv_after.rpt
set after [sta::max_slew_violation_count]
puts $listing "slew violators after repair: $after"
close $listing
report_worst_slack -max -digits 1 > $build/reports/drv_slack.rpt
report_worst_slack -min -digits 1 >> $build/reports/drv_slack.rpt
if {$violations > 0} {
    error "the router ended the slew repair with $violations violations"
}
if {$after > 0} {
    error "$after slew violators remain after the repair on routed wires"
}
file rename -force $build/drv_candidate.odb $build/drv.odb
file rename -force $build/drv_candidate.def $build/drv.def

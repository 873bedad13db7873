# Top global routing, with repair of slew and setup on its parasitics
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

# The tree's double-spacing rule on its upper nets makes incremental routing fail with a usage
# underflow (GRT-0229), so the clock routes at normal spacing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# No M7 along the east and west edges of the partitions, 0.6 um deep, which covers their pins'
# 0.5 um stubs, so that their M6 pins are reached on M6 from the channel. In run 24 the router
# reached bank 2's bist_addr[4] from above instead, by an M7 wire over the bank's edge, and the
# only way onto that wire was an M6 jog into the bank's obstruction, which shorted to the pin
# lk_sharers[13]. Routed again alone, the net took the same way. Four nets of run 24 had an
# M7 via inside these bands.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set edge_band [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_band}] [$box yMax]
    odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $edge_band}] [$box yMin] [$box xMax] [$box yMax]
}

global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/reports/groute_before_repair.rpt
report_worst_slack -min -digits 1 >> $build/reports/groute_before_repair.rpt

# Slew and setup are repaired on these parasitics, and hold was repaired at the tree with a
# wider margin. Inside incremental routing, each buffer that repair of slew or hold inserted
# set off a legalization of the whole top, and neither had ended after half an hour, so the
# design is routed again in full after the repairs instead. Outputs of the far partitions that
# the placement's estimate had passed came out at up to 620 ps of slew once routed.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100

# Channel repeaters. Scan ports on the north edge stand above the tracker, and partition pins
# face the channels, so nets between them and the strip run 100 to 200 um over partitions where
# repair cannot put a buffer, or down a channel on one weak driver. Their slews reached 340 ps
# in run 21 against the SDC's 200. After the repairs, every net with a load more than 80 um
# away (50 um for a port) by a path that avoids the partitions, and that leaves the strip, gets a chain
# of buffers on that path, at most 45 um apart, along the band above the tracker, down a
# channel and along the strip. The chains are placed, powered, then fixed and kept from later
# changes, since repair_design had taken apart chains that it saw before it ran.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tracker_box [[$block findInst u_tracker] getBBox]
set channels [list [expr {([[[$block findInst u_bank0] getBBox] xMax] + [$tracker_box xMin]) / 2.0 / $dbu}] \
    [expr {([$tracker_box xMax] + [[[$block findInst u_bank1] getBBox] xMin]) / 2.0 / $dbu}]]
set tracker_top [expr {[$tracker_box yMax] / double($dbu)}]
set north_band [expr {($tracker_top + [$core yMax] / double($dbu)) / 2.0}]
set strip_top [expr {[$tracker_box yMin] / double($dbu)}]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set repeater_spacing 45.0
set repeater_reach 80.0
# A port's own load is 10 fF, and a net of 70 um to one came out at 209 ps
set port_reach 50.0

proc term_xy {term} {
    global dbu
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [$term getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc path_length {points} {
    set length 0.0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points $k] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
    }
    return $length
}

# Shortest path from one point to another through the channels and the band above the
# tracker, as corner points, or nothing if both lie in the strip. A point above the strip must
# be in a channel or in the band to reach it. Points in different channels meet in the strip.
proc channel_leg {point channel} {
    global north_band tracker_top strip_top
    lassign $point x y
    if {$y >= $tracker_top} {
        return [list [list $x $north_band] [list $channel $north_band]]
    }
    if {$y > $strip_top && abs($x - $channel) > 15.0} {
        return ""
    }
    return [list [list $channel $y]]
}

proc channel_path {from to} {
    global channels north_band tracker_top strip_top
    lassign $from x0 y0
    lassign $to x1 y1
    if {$y0 <= $strip_top && $y1 <= $strip_top} {
        return {}
    }
    if {$y0 >= $tracker_top && $y1 >= $tracker_top} {
        return [list $from [list $x0 $north_band] [list $x1 $north_band] $to]
    }
    set strip_middle [expr {$strip_top / 2.0}]
    set best {}
    foreach first $channels {
        foreach second $channels {
            set out [channel_leg $from $first]
            set back [channel_leg $to $second]
            if {$out eq "" || $back eq ""} continue
            set points [concat [list $from] $out]
            if {$first != $second} {
                lappend points [list $first $strip_middle] [list $second $strip_middle]
            }
            set points [concat $points [lreverse $back] [list $to]]
            if {![llength $best] || [path_length $points] < [path_length $best]} {
                set best $points
            }
        }
    }
    return $best
}

# Places along a path: one 2 um from its start, then every spacing um, ending a spacing short
# of its end
proc places_along {points spacing} {
    set total [path_length $points]
    set places {}
    set walked 0.0
    set targets [list 2.0]
    for {set at [expr {2.0 + $spacing}]} {$at < $total - $spacing / 2} {set at [expr {$at + $spacing}]} {
        lappend targets $at
    }
    foreach target $targets {
        set walked 0.0
        for {set k 1} {$k < [llength $points]} {incr k} {
            lassign [lindex $points [expr {$k - 1}]] xa ya
            lassign [lindex $points $k] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            if {$length > 0 && $target <= $walked + $length} {
                set t [expr {($target - $walked) / $length}]
                lappend places [list [expr {$xa + ($xb - $xa) * $t}] [expr {$ya + ($yb - $ya) * $t}]]
                break
            }
            set walked [expr {$walked + $length}]
        }
    }
    return $places
}

set repeaters {}
set chains 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set start [term_xy $driver]
    set far_loads {}
    set near_loads {}
    foreach load $loads {
        set path [channel_path $start [term_xy $load]]
        set reach [expr {[string match *dbBTerm* $driver] || [string match *dbBTerm* $load] ? $port_reach : $repeater_reach}]
        if {[llength $path] && [path_length $path] > $reach} {
            lappend far_loads $load
        } else {
            lappend near_loads $load
        }
    }
    if {![llength $far_loads]} continue

    # One chain for each group of far loads that lie within reach of one chain's end, the
    # farthest load first. Loads in other directions get chains of their own from the driver.
    # A port keeps its net, whose name the netlist gives to the port, so a chain to a port
    # comes first and the driver with its other loads moves to a new net ahead of it.
    set name repeater_[regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
    set head $net
    set remaining [concat [lmap load $far_loads {expr {[string match *dbBTerm* $load] ? $load : [continue]}}] \
        [lmap load $far_loads {expr {[string match *dbBTerm* $load] ? [continue] : $load}}]]
    set group_index 0
    while {[llength $remaining]} {
        set target [lindex $remaining 0]
        if {![string match *dbBTerm* $target]} {
            foreach load $remaining {
                if {[path_length [channel_path $start [term_xy $load]]] > [path_length [channel_path $start [term_xy $target]]]} {
                    set target $load
                }
            }
        }
        set places [places_along [channel_path $start [term_xy $target]] $repeater_spacing]
        set end [lindex $places end]
        set group {}
        set others {}
        foreach load $remaining {
            set path [channel_path $end [term_xy $load]]
            if {![llength $path]} {
                set path [list $end [term_xy $load]]
            }
            if {$load eq $target || ![string match *dbBTerm* $target] && ![string match *dbBTerm* $load]
                    && [path_length $path] <= $repeater_reach} {
                lappend group $load
            } else {
                lappend others $load
            }
        }
        set remaining $others

        set prefix ${name}_$group_index
        set buffers {}
        foreach place $places {
            lassign $place x y
            set buffer [odb::dbInst_create $block $repeater_master ${prefix}_[llength $buffers]]
            $buffer setLocation [expr {round(($x - 0.3) * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
        }
        set tail [odb::dbNet_create $block ${prefix}_net_[llength $buffers]]
        if {[string match *dbBTerm* $target]} {
            set new_head $tail
            set tail $net
            foreach term [concat [$net getITerms] [$net getBTerms]] {
                if {$term in $group} continue
                $term disconnect
                $term connect $new_head
            }
            set head $new_head
        } else {
            foreach term $group {
                $term disconnect
                $term connect $tail
            }
        }
        set input $head
        for {set k 0} {$k < [llength $buffers]} {incr k} {
            set buffer [lindex $buffers $k]
            [$buffer findITerm A] connect $input
            set output [expr {$k == [llength $buffers] - 1 ? $tail : [odb::dbNet_create $block ${prefix}_net_$k]}]
            [$buffer findITerm Y] connect $output
            set input $output
        }
        lappend repeaters {*}$buffers
        incr chains
        incr group_index
    }
}
puts "channel repeaters: [llength $repeaters] buffers on $chains nets"
detailed_placement
global_connect
foreach buffer $repeaters {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
global_route -congestion_report_file $build/reports/congestion_repair_timing.rpt -congestion_iterations 100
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

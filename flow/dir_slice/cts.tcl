# Top clock tree, with the partitions balanced against the top's registers, then repair of
# setup and hold at SS and FF against the propagated clock
source flow/stages/level.tcl
read_db $build/place.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
read_sdc flow/$level/$level.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# Scan ports that the stitch joined straight to a flop get a buffer at the pin, as every
# other port has. An output's buffer drives the port alone, so the flop's other loads keep
# their timing. The port keeps its net, whose name the netlist gives to the port, and the
# cells behind the buffer move to a new net.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || ![llength [$net getITerms]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
    set inner_net [odb::dbNet_create $block ${name}_inner]
    foreach iterm [$net getITerms] {
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Clock wires are estimated at M5's resistance, not the platform's 51 ohm/um default.
set_wire_rc -clock -layer M5

# The tree builder gave the partitions' clock pins a short tree of their own, far ahead of
# the top's registers, so they come off the clock net while the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in {dir_bank dir_tracker}} {
        lappend partition_clocks $iterm
    }
}
foreach iterm $partition_clocks {
    $iterm disconnect
}

# The dummy loads for balancing name an inverter that the tree builder cannot find in the
# database (CTS-0118), so they are left out. The top's registers lie around the partitions,
# and buffers dropped over a partition were legalized far from their branch, so the tree
# keeps its buffers off them.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -obstruction_aware -buf_list $clock_buffers -root_buf $clock_root_buffer

proc leaf_buffers {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [string match clkbuf* [$driver getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}
set leaves [leaf_buffers $block]
if {![llength $leaves]} {
    error "the clock tree has no leaf buffer to feed the partitions"
}
# Each partition's clock pin gets its own buffer, driven from the branch of the register tree
# above the nearest leaf whose arrival at SS, with that buffer and the partition's insertion
# delay from its timing view, comes nearest the mean arrival at the top's registers.
proc insertion_delay {master} {
    set view [open build/$master/abstract/${master}_slow.lib]
    set text [read $view]
    close $view
    if {![regexp {max_clock_tree_path;?\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
        error "the slow view of $master gives no insertion delay"
    }
    return $delay
}
proc slow_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [dict get [::clock_arrival::edges $vertex rise max] [list clk slow rise]]
    return [expr {$arrival * 1e12}]
}
if {[llength $partition_clocks]} {
    set ::clock_tree_built 1
    read_sdc flow/$level/$level.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set times [lmap {pin corners} [dict get [::clock_arrival::latencies] clk] {dict get $corners slow}]
    set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set partition_master [[ord::get_db] findMaster $partition_clock_buffer]
    foreach iterm $partition_clocks {
        sta::worst_slack_cmd max
        set inst [$iterm getInst]
        set insertion [insertion_delay [[$inst getMaster] getName]]
        set target [expr {$register_mean - $insertion - $partition_buffer_delay}]
        lassign [$iterm getAvgXY] ok x y
        set nearest ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        set best ""
        set driver $nearest
        while {$driver ne ""} {
            set net [input_net $driver]
            set source [$net getFirstOutput]
            if {$source eq "NULL"} break
            set arrival [slow_arrival [[$source getInst] getName]/[[$source getMTerm] getName]]
            if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
                set best $net
                set best_arrival $arrival
            }
            set driver [expr {[string match clkbuf* [[$source getInst] getName]] ? [$source getInst] : ""}]
        }
        set name [string map {/ _} [$inst getName]]
        set buffer [odb::dbInst_create $block $partition_master clkbuf_partition_$name]
        set net [odb::dbNet_create $block clk_partition_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "%s: registers at %.1f ps, insertion %.1f ps, clock from %s at %.1f ps for %.1f ps" \
            [$inst getName] $register_mean $insertion [$best getName] $best_arrival $target]
    }
    detailed_placement
}

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers on long clock wires the tree left, then setup and hold with margins for routing
repair_clock_nets
detailed_placement
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold_before.rpt
write_db $build/cts_tree.odb
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -digits 1 > $build/reports/cts_skew.rpt
report_clock_latency -digits 1 >> $build/reports/cts_skew.rpt
report_worst_slack -max -digits 1 > $build/reports/cts_setup.rpt
report_tns -digits 1 >> $build/reports/cts_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 >> $build/reports/cts_setup.rpt
report_worst_slack -min -digits 1 > $build/reports/cts_hold.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/reports/cts_hold.rpt

write_db $build/cts.odb

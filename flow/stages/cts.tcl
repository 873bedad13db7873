# Clock tree, then repair of setup and hold at SS and FF against the propagated clock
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
    # A port counts as buffered only when one buffer is all that its net reaches. A hold
    # buffer beside the flop's other loads is not a port buffer.
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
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

# Each register file clock pin is driven by its own clock gate (rtl/clock_gate.sv), and the
# gates come off the clock net while the tree is built: as leaves, the tree builder would
# balance them against the registers and clock each register file a gate delay after them.
# flow/stages/macro_clocks.tcl stops the stage on a register-file clock pin that no gate on
# the clock net drives.
source flow/stages/macro_clocks.tcl
set clock_net [[$block findBTerm clk] getNet]
set gates [macro_clock_gates $block $clock_net]
foreach {gate pin} $gates {
    [$gate findITerm CLK] disconnect
}

# The dummy loads for balancing name an inverter that the tree builder cannot find in the
# database (CTS-0118), so they are left out.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list $clock_buffers -root_buf $clock_root_buffer

proc slow_arrival {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set edges [::clock_arrival::edges $vertex rise max]
    if {![dict exists $edges [list clk slow rise]]} {
        error "no clock reaches $pin_name"
    }
    return [expr {[dict get $edges [list clk slow rise]] * 1e12}]
}

# The tree's root: the one buffer on the clock port's net, and the net it drives
proc tree_root {clock_net} {
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match clkbuf* [[[lindex $loads 0] getInst] getName]]} {
        error "the clock port's net drives [llength $loads] pins, not one tree root buffer"
    }
    set root [[lindex $loads 0] getInst]
    return [list $root [[$root findITerm Y] getNet]]
}

# Each register file gets a clock buffer of its own beside its clock pins, fed from the root net,
# and its two gates stand beside the pins that they drive. A gate hung straight on the root net
# had 40 to 60 um of wire to it, which the detailed router put on the lower layers: in the first
# routed bank that wire and the gate took 142 ps at FF against the registers' three buffers, and
# the register files came 80 ps after the registers at FF while they matched them at SS.
lassign [tree_root $clock_net] root root_net
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
# Taken in the order of their names: sorted as handles, the order followed memory addresses, and
# run 30's tracker came out of this stage other than run 28's from the same inputs.
set macro_insts [dict create]
foreach {gate pin} $gates {
    dict set macro_insts [[$pin getInst] getName] [$pin getInst]
}
foreach inst [lmap name [lsort [dict keys $macro_insts]] {dict get $macro_insts $name}] {
    set name [string map {/ _} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clk_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    set first ""
    foreach {gate pin} $gates {
        if {[$pin getInst] ne $inst} continue
        lassign [$pin getAvgXY] ok x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $net
        if {$first eq ""} {
            set first [list $x $y]
        }
    }
    $buffer setLocation {*}$first
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
}
detailed_placement

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The registers' mean arrival at SS in ps, the register files left out
proc register_mean {} {
    set times [lmap {register corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict get $corners slow
    }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

# The register files' mean arrival at SS in ps
proc macro_mean {gates} {
    set times {}
    foreach {gate pin} $gates {
        lappend times [slow_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Whether an instance is a clock gate, or a buffer whose fan-out reaches clock gates alone
proc feeds_only_gates {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![string match BUF* $master]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![feeds_only_gates [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

# Delays the register tree by a chain of COUNT root buffers beside the root: every load of the
# root net but the register files' buffers and gates moves to the chain's end, so the register
# files keep the root's arrival and the registers come COUNT stages later.
proc delay_registers {block root root_net count} {
    global clock_root_buffer
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set loads [lmap iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || [feeds_only_gates [$iterm getInst]]} continue
        set iterm
    }]
    lassign [$root getLocation] x y
    set net $root_net
    for {set k 1} {$k <= $count} {incr k} {
        set buffer [odb::dbInst_create $block $master clkbuf_register_delay_$k]
        set next [odb::dbNet_create $block clknet_register_delay_$k]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [expr {$x + 2000 * $k}] $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

proc remove_delays {block root_net} {
    for {set k 1} {[$block findInst clkbuf_register_delay_$k] ne "NULL"} {incr k} {}
    set last [$block findNet clknet_register_delay_[expr {$k - 1}]]
    if {$last eq "NULL"} return
    foreach iterm [$last getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    for {set j 1} {$j < $k} {incr j} {
        set buffer [$block findInst clkbuf_register_delay_$j]
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# On the root net, the register files' buffers and gates put them after the registers. Long
# clock wires are buffered first (repair_clock_nets moved the arrivals by tens of ps in the
# first trial bank), and where the register files' mean arrival is then later than the
# registers' by more than half a stage, the registers are delayed by root buffers: one trial
# buffer gives what a stage takes off the difference (the registers come later, and the
# register files a little earlier, since the root net then drives less), and the count is the
# difference over it, rounded.
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set first_mean [register_mean]
set macro_before [macro_mean $gates]

# Where the register files come before the registers (in the tracker, whose tree is deeper,
# by 57 ps at SS in run 28), each register file's buffer moves down the tree: it is tried on
# the input net of the leaf buffer nearest to it and on each net above that one up to the root,
# and keeps the net that brings its register file's pins nearest the registers' mean arrival.
# Those nets lie near the register file, so the wire to its buffer stays short.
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
proc pins_mean {pins} {
    set times [lmap pin $pins {slow_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set moved_buffers 0
if {$macro_before < $first_mean} {
    set leaves [leaf_buffers $block]
    foreach buffer $macro_buffers {
        set pins {}
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set gate [$iterm getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "[$buffer getName] drives [$gate getName], not a clock gate"
            }
            foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
                if {[string match fakeregfile* [[[$load getInst] getMaster] getName]]} {
                    lappend pins $load
                }
            }
        }
        lassign [$buffer getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set taps {}
        set net [[$best findITerm A] getNet]
        while {$net ne "NULL" && $net ne $root_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
            lappend taps $net
            set net [[[$driver getInst] findITerm A] getNet]
        }
        lappend taps $root_net
        set input [$buffer findITerm A]
        set chosen ""
        foreach tap $taps {
            $input disconnect
            $input connect $tap
            estimate_parasitics -placement
            set arrival [pins_mean $pins]
            if {$chosen eq "" || abs($arrival - $first_mean) < abs($chosen_arrival - $first_mean)} {
                set chosen $tap
                set chosen_arrival $arrival
            }
        }
        $input disconnect
        $input connect $chosen
        if {$chosen ne $root_net} {
            incr moved_buffers
        }
    }
    estimate_parasitics -placement
    set first_mean [register_mean]
    set macro_before [macro_mean $gates]
}
set delays 0
set stage 0.0
if {$macro_before > $first_mean} {
    delay_registers $block $root $root_net 1
    detailed_placement
    estimate_parasitics -placement
    set stage [expr {($macro_before - $first_mean) - ([macro_mean $gates] - [register_mean])}]
    remove_delays $block $root_net
    if {$stage <= 0} {
        error "a root buffer moved the registers by [format %.1f $stage] ps against the register files"
    }
    set delays [expr {int(round(($macro_before - $first_mean) / $stage))}]
    if {$delays > 0} {
        delay_registers $block $root $root_net $delays
    }
    detailed_placement
    estimate_parasitics -placement
}
set register_mean [register_mean]
set macro_after [macro_mean $gates]

set macro_report [open $build/reports/cts_macro_clocks.rpt w]
puts $macro_report [format "register files' buffers moved down the tree: %d" $moved_buffers]
puts $macro_report [format "before root buffers: registers %.1f ps, register files %.1f ps at SS" $first_mean $macro_before]
puts $macro_report [format "root buffers added ahead of the registers: %d (stage %.1f ps)" $delays $stage]
puts $macro_report [format "final: registers %.1f ps, register files %.1f ps (%+.1f ps)" $register_mean $macro_after \
    [expr {$macro_after - $register_mean}]]
puts $macro_report [format "%-44s %9s %9s" pin arrival offset]
foreach {gate pin} $gates {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    set arrival [slow_arrival $name]
    puts $macro_report [format "%-44s %9.1f %9.1f" $name $arrival [expr {$arrival - $register_mean}]]
}
close $macro_report
macro_clocks_check $block

# Setup and hold with margins for routing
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

# Top clock tree, with the partitions balanced against the top's registers, then repair of
# setup and hold at SS and FF against the propagated clock
source flow/stages/level.tcl
read_db $build/place.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
read_sdc flow/$level/$level.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# The tree below serves the strip, so every register of the top must stand in it. The global
# placer moves a register whose one load is a partition pin far up a channel next to that pin,
# and no blockage kept it out: in run 24 cfg_valid[3] of the configuration decoder stood
# between banks 0 and 2, 80 um from its clock leaf, and with the bank columns closed the next
# placement put it 100 um up the west channel. Such a register moves straight down to the
# strip's top row, and its long output net is repaired and repeated at global routing.
set strip_top [[[$block findInst u_tracker] getBBox] yMin]
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $strip_top} continue
    $inst setLocation [$box xMin] [expr {$strip_top - [$master getHeight]}]
    incr moved
}
puts "registers moved into the strip: $moved"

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

# The partitions' clock pins come off the clock net while the top's own tree is built. Each
# is fed at the end by a chain of its own, timed against the registers.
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

# Spine and trunk. Every register of the top lies in the strip, spread evenly along it, so
# the clock runs from its north pin down to the middle of the strip, and a trunk of equal
# halves splits it there into 16 taps, one for each sixteenth of the strip. The tree builder
# then clusters the registers of each tap. Left to itself, it clocked the west end of the
# strip 190 ps after the east end.
proc um_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc dbu_to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [um_to_dbu $x] [um_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $net
}

set core [$block getCoreArea]
set strip_left [dbu_to_um [$core xMin]]
set strip_right [dbu_to_um [$core xMax]]
set strip_low [dbu_to_um [$core yMin]]
set strip_high [dbu_to_um [[[$block findInst u_tracker] getBBox] yMin]]
set trunk_y [expr {($strip_low + $strip_high) / 2}]
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

set registers [$clock_net getITerms]

# The spine cannot have buffers over the tracker, so it runs down the east channel with a
# buffer every 40 um or so and then west along the strip to its middle.
set pin_x [dbu_to_um [[[$block findBTerm clk] getBBox] xMin]]
set north_y [expr {[dbu_to_um [$core yMax]] - 1.0}]
set channel_x [expr {([dbu_to_um [[[$block findInst u_tracker] getBBox] xMax]] + [dbu_to_um [[[$block findInst u_bank1] getBBox] xMin]]) / 2}]
set middle_x [expr {($strip_left + $strip_right) / 2}]
set spine [clock_buffer $trunk_master clkbuf_spine_0 $pin_x $north_y $clock_net]
set spine_taps [list [list $spine $pin_x $north_y]]
set steps [expr {int(ceil(($north_y - $trunk_y) / 40.0))}]
for {set k 1} {$k <= $steps} {incr k} {
    set y [expr {$north_y - ($north_y - $trunk_y) * $k / $steps}]
    set spine [clock_buffer $trunk_master clkbuf_spine_$k $channel_x $y $spine]
    lappend spine_taps [list $spine $channel_x $y]
}
set spine [clock_buffer $trunk_master clkbuf_spine_[expr {$steps + 1}] [expr {($channel_x + $middle_x) / 2}] $trunk_y $spine]
lappend spine_taps [list $spine $middle_x $trunk_y]

set taps {}
proc trunk {level left right input} {
    global taps trunk_master trunk_y tap_level
    set center [expr {($left + $right) / 2}]
    set net [clock_buffer $trunk_master clkbuf_trunk_${level}_[llength $taps]_[expr {round($center)}] $center $trunk_y $input]
    if {$level == $tap_level} {
        lappend taps [list $net $left $right]
        return
    }
    trunk [expr {$level + 1}] $left $center $net
    trunk [expr {$level + 1}] $center $right $net
}
set tap_level 4
trunk 0 $strip_left $strip_right $spine

foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set x [dbu_to_um $x]
    set tap [lindex $taps end 0]
    foreach entry $taps {
        lassign $entry net left right
        if {$x < $right} {
            set tap $net
            break
        }
    }
    $iterm disconnect
    $iterm connect $tap
}

# The dummy loads for balancing name an inverter that the tree builder cannot find in the
# database (CTS-0118), so they are left out.
clock_tree_synthesis -clk_nets [lmap entry $taps {[lindex $entry 0] getName}] -sink_clustering_enable \
    -dont_use_dummy_load -buf_list $clock_buffers -root_buf $clock_root_buffer
detailed_placement

# Partition feeds. Each partition's clock pin gets a chain of buffers from the spine, the last
# one at the pin. The chain must bring the clock to the pin at the top's mean register arrival
# less the partition's own mean insertion delay, which its abstract stage measures on its
# routed, extracted database (build/PARTITION/abstract/PARTITION_slow.insertion). The view's
# max_clock_tree_path is not that mean, and the top of run 21, which used it, clocked the
# tracker 64 ps late.
proc insertion_delay {master corner} {
    set path build/$master/abstract/${master}_$corner.insertion
    if {![file exists $path]} {
        error "$path is missing: build the abstract of $master first"
    }
    set file [open $path]
    set line [gets $file]
    close $file
    if {![regexp {^mean ([0-9.]+) } $line -> delay]} {
        error "$path gives no mean insertion delay"
    }
    return $delay
}
# The clock's arrival at a pin at SS, the middle of its early and late arrivals as sign-off's
# mean arrival counts each register. Release 1.0 took the late one, 5% above the middle with
# the SDC's derates, and so sized every feed about 18 ps short against the registers' mean.
proc slow_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] clk slow]
    return [expr {$arrival * 1e12}]
}
proc feed_chain {iterm count source start_x start_y} {
    global partition_clock_buffer
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $partition_clock_buffer]
    set name [string map {/ _} [[$iterm getInst] getName]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [dbu_to_um $pin_x]
    set pin_y [dbu_to_um $pin_y]
    set across [expr {abs($pin_x - $start_x)}]
    set length [expr {$across + abs($pin_y - $start_y)}]
    set net $source
    set buffers {}
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / $count}]
        if {$along <= $across} {
            set x [expr {$start_x + ($pin_x > $start_x ? $along : -$along)}]
            set y $start_y
        } else {
            set x $pin_x
            set y [expr {$start_y + ($pin_y > $start_y ? 1 : -1) * ($along - $across)}]
        }
        set net [clock_buffer $master clkbuf_partition_${name}_$k $x $y $net]
        lappend buffers [$block findInst clkbuf_partition_${name}_$k]
    }
    $iterm connect $net
    return $buffers
}
proc remove_chain {iterm buffers} {
    $iterm disconnect
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

proc register_mean {} {
    set times [lmap {pin corners} [dict get [::clock_arrival::latencies] clk] {dict get $corners slow}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}

if {[llength $partition_clocks]} {
    set ::clock_tree_built 1
    read_sdc flow/$level/$level.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set register_mean [register_mean]

    # A chain starts at the spine buffer nearest its pin, and its buffers stand at most 30 um
    # apart. It runs along the row of its start first, so a start in a channel serves only pins
    # in that channel. A chain across the tracker had its buffers legalized far apart and lost
    # 150 ps on one wire.
    # The count of buffers follows from the stage delay: the timer's estimate gives the arrival
    # at the pin through the shortest chain (N0 buffers, one every 30 um) and through N0 + 2
    # over the same path, their difference over two is the delay that one more buffer adds,
    # and N = N0 + round((target - arrival(N0)) / stage). Routed and extracted, the chains of
    # run 21 brought the clock to the pins within 1 ps (tracker) to 30 ps (bank 2) of this
    # estimate; the eco stage reports the feeds again on extracted parasitics.
    set tracker_top [dbu_to_um [[[$block findInst u_tracker] getBBox] yMax]]
    set feeds [dict create]
    foreach iterm $partition_clocks {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set pin_x [dbu_to_um $pin_x]
        set pin_y [dbu_to_um $pin_y]
        set nearest ""
        foreach tap $spine_taps {
            lassign $tap net x y
            if {$y > $strip_high && $y < $tracker_top && abs($pin_x - $x) > 15.0} continue
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $tap
                set nearest_distance $distance
            }
        }
        lassign $nearest source start_x start_y
        set shortest [expr {max(1, int(ceil($nearest_distance / 30.0)))}]
        set arrivals {}
        foreach count [list $shortest [expr {$shortest + 2}]] {
            set buffers [feed_chain $iterm $count $source $start_x $start_y]
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            lappend arrivals [slow_arrival [[lindex $buffers end] getName]/Y]
            remove_chain $iterm $buffers
        }
        set inst [$iterm getInst]
        dict set feeds $iterm [dict create source $source start [list $start_x $start_y] shortest $shortest \
            arrival [lindex $arrivals 0] step [expr {max(1.0, ([lindex $arrivals 1] - [lindex $arrivals 0]) / 2)}] \
            insertion [insertion_delay [[$inst getMaster] getName] slow]]
    }

    # A partition whose insertion delay and shortest chain come to more than the registers'
    # mean arrival can be met only if the registers are clocked later. The trunk then starts
    # behind as many buffers at its root as that excess takes, which delays the top's registers
    # alone, since every spine tap lies ahead of them.
    set excess 0.0
    set stage 0.0
    dict for {iterm feed} $feeds {
        set excess [expr {max($excess, [dict get $feed arrival] + [dict get $feed insertion] - $register_mean)}]
        set stage [expr {max($stage, [dict get $feed step])}]
    }
    set trunk_delays [expr {$excess > 0 ? int(ceil($excess / $stage)) : 0}]
    set mean_before $register_mean
    if {$trunk_delays} {
        set root [lindex [lmap iterm [$spine getITerms] {
            expr {[string match clkbuf_trunk_0_* [[$iterm getInst] getName]] ? $iterm : [continue]}
        }] 0]
        $root disconnect
        set net $spine
        for {set k 1} {$k <= $trunk_delays} {incr k} {
            set net [clock_buffer $trunk_master clkbuf_trunk_delay_$k [expr {$middle_x + 3.0 * ($trunk_delays - $k + 1)}] $trunk_y $net]
        }
        $root connect $net
        detailed_placement
        estimate_parasitics -placement
        set register_mean [register_mean]
    }

    set feed_report [open $build/reports/cts_feeds.rpt w]
    puts $feed_report [format "registers at %.1f ps, %d buffers at the trunk root for %.1f ps of excess, registers then at %.1f ps" \
        $mean_before $trunk_delays $excess $register_mean]
    puts $feed_report [format "%-9s %9s %9s %4s %9s %9s %4s %9s" partition insertion target N0 arrival_N0 stage N arrival]
    dict for {iterm feed} $feeds {
        set inst [$iterm getInst]
        set target [expr {$register_mean - [dict get $feed insertion]}]
        set shortest [dict get $feed shortest]
        set count [expr {max($shortest, $shortest + round(($target - [dict get $feed arrival]) / [dict get $feed step]))}]
        set buffers [feed_chain $iterm $count [dict get $feed source] {*}[dict get $feed start]]
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [slow_arrival [[lindex $buffers end] getName]/Y]
        puts $feed_report [format "%-9s %9.1f %9.1f %4d %9.1f %9.1f %4d %9.1f" [$inst getName] [dict get $feed insertion] \
            $target $shortest [dict get $feed arrival] [dict get $feed step] $count $arrival]
    }
    close $feed_report
    detailed_placement
}

# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long wires that the port buffers and the placement left, then setup and hold with margins
# for routing. Slew is repaired here, on the placement's estimate, because at global routing
# each inserted buffer set off a legalization of the whole top.
repair_design -slew_margin 10 -cap_margin 10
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

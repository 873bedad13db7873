# The top's eco stage. It is the partitions' (flow/stages/eco.tcl) with one change: no feed swap
# makes an early partition later than the top's registers, or brings its earliest input too near
# its registers' clock (see the feeds below). The shared
# stage keeps release 1.1's first version, so that the partitions' stages stay as they were built.
#
# Setup repair on the routed database with extracted parasitics, by threshold swaps alone.
# Repair at global routing sees estimated wires, and a few paths lose up to 20 ps to the
# routed ones. A cell of another threshold flavor has the same outline and pins, so the
# wires stay as they are. Only the fillers are placed again, to match the new implants.
source flow/stages/level.tcl
read_db $build/route.odb
source flow/stages/setup.tcl

set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Via resistances of the platform's RC table, which the technology LEF leaves out
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# The extraction has one model, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
}

# At a top, each partition's feed on extracted parasitics: the middle of the clock's early and
# late arrival at the partition's pin plus its own mean insertion delay (from its abstract
# stage, on its routed database), against the mean arrival at the top's registers.
proc top_mean {block corner} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set owner [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$owner ne "NULL" && [[$owner getMaster] getName] in {dir_bank dir_tracker}} continue
        lappend times [dict get $corners $corner]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
}
proc feed_pin {inst corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk $corner] * 1e12}]
}
proc insertion {master corner} {
    set file [open build/$master/abstract/${master}_$corner.insertion]
    set line [gets $file]
    close $file
    if {![regexp {^mean ([0-9.]+) } $line -> insertion]} {
        error "build/$master/abstract/${master}_$corner.insertion gives no mean insertion delay"
    }
    return $insertion
}
proc feed_offset {inst corner top} {
    return [expr {[feed_pin $inst $corner] + [insertion [[$inst getMaster] getName] $corner] - $top}]
}
# The earliest arrival at any of a partition's inputs at a corner, in ps, against the mean
# arrival at its own registers (feed pin plus its mean insertion delay).
proc input_margin {inst corner} {
    sta::worst_slack_cmd max
    set earliest inf
    foreach pin [get_pins [$inst getName]/*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq ""} continue
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ (\S+) } [$path tag] -> path_corner] && $path_corner eq $corner} {
                    set earliest [expr {min($earliest, [$path arrival] * 1e12)}]
                }
            }
            $paths finish
        }
    }
    if {$earliest == inf} {
        error "no input of [$inst getName] has an arrival at $corner"
    }
    return [expr {$earliest - [feed_pin $inst $corner] - [insertion [[$inst getMaster] getName] $corner]}]
}

proc report_eco {file} {
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
}
report_eco $build/reports/eco_before.rpt

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Swaps mark their nets for global routing, which must be set up first or it crashes. Nothing
# is routed again.
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
global_route -start_incremental

# The feeds were sized at the tree from estimated wires. On the extracted top each feed's
# buffers change threshold flavor, from the partition's pin backwards, one at a time while that
# brings the partition's registers nearer the top's: RVT to come later, SLVT earlier. A swap
# moves the arrival less at FF than at SS, so the measure is the larger offset of the two
# corners. A swap that would clock an early partition after the top's registers, at either
# corner, is not made: the top's scan inputs reach the partitions with no flop between, and in
# run 28, with bank 2 brought to +16.3 ps at SS, its earliest input in shift came 16.9 ps before
# its own mean arrival, against the partitions' 0 ps budget. Nor is one that brings any input of
# the partition less than least_input ps after its registers' mean arrival, at either corner.
# This session's measure differs from flat timing's: in run 28 it put bank 2's earliest input
# (scan_in[1], from the top's scan_in[13]) 5.6 ps after bank 2's registers at SS, where flat
# timing found it 5.1 ps before them. The bank's registers read 4.7 ps earlier here (the
# abstract's mean insertion delay, against the flat bank behind the top's clock slew), and the
# input 6.0 ps later (the input delay counts from the top's register nearest the mean here, and
# from one among all the slice's registers in flat timing). The 20 ps cover those 10.7 ps and
# leave 9 ps of the budget. A flavor keeps the cell's outline and pins, so no wire changes.
set least_input 20
set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {dir_bank dir_tracker}} continue
    set inst
}]
proc feed_cost {inst slow fast} {
    set offsets [list [feed_offset $inst slow $slow] [feed_offset $inst fast $fast]]
    return [list [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] {*}$offsets]
}
set feed_swaps [dict create]
if {[llength $partitions]} {
    set feed_log [open $build/reports/eco_feed_swaps.rpt w]
    set top_slow [top_mean $block slow]
    set top_fast [top_mean $block fast]
    puts $feed_log [format "top registers' mean arrival: %.1f ps at SS, %.1f ps at FF" $top_slow $top_fast]
    puts $feed_log [format "%-9s %7s %9s %9s %6s %9s %9s %9s %9s" partition buffers SS_before FF_before swaps SS_after FF_after \
        SS_input FF_input]
    foreach inst $partitions {
        set name [string map {/ _} [$inst getName]]
        set chain {}
        for {set k 1} {[set buffer [$block findInst clkbuf_partition_${name}_$k]] ne "NULL"} {incr k} {
            lappend chain $buffer
        }
        if {![llength $chain]} {
            error "no feed buffer clkbuf_partition_${name}_1 for [$inst getName]"
        }
        set length [llength $chain]
        lassign [feed_cost $inst $top_slow $top_fast] cost slow_before fast_before
        set slow_after $slow_before
        set fast_after $fast_before
        set swapped 0
        if {$slow_before < 0 && $fast_before < 0} {
            set flavor R
        } elseif {$slow_before > 0 && $fast_before > 0} {
            set flavor SL
        } else {
            set chain {}
        }
        foreach buffer [lreverse $chain] {
            set master [[$buffer getMaster] getName]
            set other [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$flavor]
            if {$other eq $master} continue
            set held [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            replace_cell [$buffer getName] $other
            lassign [feed_cost $inst $top_slow $top_fast] next slow fast
            if {$next >= $cost || ($flavor eq "R" && (max($slow, $fast) > 0
                    || min([input_margin $inst slow], [input_margin $inst fast]) < $least_input))} {
                replace_cell [$buffer getName] $master
                $buffer setDoNotTouch $held
                break
            }
            $buffer setDoNotTouch $held
            set cost $next
            set slow_after $slow
            set fast_after $fast
            incr swapped
            dict lappend feed_swaps [$inst getName] [list $buffer $master]
        }
        puts $feed_log [format "%-9s %7d %9.1f %9.1f %6d %9.1f %9.1f %9.1f %9.1f" [$inst getName] $length \
            $slow_before $fast_before $swapped $slow_after $fast_after [input_margin $inst slow] [input_margin $inst fast]]
    }
    close $feed_log
    report_eco $build/reports/eco_after_feeds.rpt
}

repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp

# Drivers of nets over the slew limit take the fastest flavor of their cell. A BUFx3 at LVT
# drove 110 um of the tracker's wire to 338 ps against the kit's 320.
for {set round 0} {$round < 2} {incr round} {
    report_check_types -max_slew -violators > $build/reports/eco_slew.rpt
    set listing [open $build/reports/eco_slew.rpt]
    set text [read $listing]
    close $listing
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        # A port's net is found by the port's name, and a port among the drivers is skipped.
        set object [get_pins -quiet $pin]
        if {[llength $object]} {
            set net [get_nets -of_objects $object]
        } else {
            set net [get_nets -quiet $pin]
        }
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[catch {get_cells -of_objects $driver} cell]} continue
            lappend drivers [get_full_name $cell]
        }
    }
    set swapped_now 0
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        set fastest [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_SL]
        if {$fastest eq $master} continue
        # A held cell, such as a channel repeater, may change flavor too, since its outline,
        # pins and wires stay as they are.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $name $fastest
        $inst setDoNotTouch $held
        incr swapped_now
    }
    if {!$swapped_now} break
}

# The setup and slew swaps above can speed up a path into a partition. In run 37 they took bank
# 3's earliest input (scan_en in shift) from 22.4 to 10.8 ps after its registers at SS, and flat
# timing read it 5.5 ps before them. So each partition's feed swaps are undone again, the last
# first, until its inputs are least_input ps after its registers at both corners once more.
if {[llength $partitions]} {
    set feed_log [open $build/reports/eco_feed_swaps.rpt a]
    foreach inst $partitions {
        set undone 0
        set made [expr {[dict exists $feed_swaps [$inst getName]] ? [dict get $feed_swaps [$inst getName]] : {}}]
        foreach swap [lreverse $made] {
            if {min([input_margin $inst slow], [input_margin $inst fast]) >= $least_input} break
            lassign $swap buffer master
            set held [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            replace_cell [$buffer getName] $master
            $buffer setDoNotTouch $held
            incr undone
        }
        set slow_input [input_margin $inst slow]
        set fast_input [input_margin $inst fast]
        puts $feed_log [format "%-9s after repair: %d swaps undone, inputs %.1f ps at SS and %.1f ps at FF" \
            [$inst getName] $undone $slow_input $fast_input]
        if {min($slow_input, $fast_input) < $least_input} {
            puts $feed_log "[$inst getName]: inputs still under $least_input ps with every feed swap undone"
        }
    }
    close $feed_log
}

# Any other change would need routing, so the stage stops on one.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "repair added $name, which the routing does not reach"
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $after {}]} {
        error "repair resized $name from $before to $after"
    }
    lappend swaps $name $after
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "repair removed cells"
}
report_eco $build/reports/eco_after.rpt

# In a partition, the register files' clock pins against the registers' mean arrival, at SS and
# FF on the extracted wires: the clock-tree stage matched them at SS on estimated wires.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach name {rclk wclk} {
        lappend macro_pins [$inst getName]/$name
    }
}
if {[llength $macro_pins]} {
    set listing [open $build/reports/eco_macro_clocks.rpt w]
    foreach corner {slow fast} {
        set times [lmap {register corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
            dict get $corners $corner
        }]
        set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
        set arrivals [lmap pin $macro_pins {
            expr {[dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] clk $corner] * 1e12}
        }]
        puts $listing [format "%-5s registers' mean %.1f ps, register files %.1f to %.1f ps (mean %+.1f ps from the registers')" \
            $corner $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $registers}]]
    }
    close $listing
}

# Each partition's feed after the repair, at SS and FF
if {[llength $partitions]} {
    set feeds [open $build/reports/eco_feeds.rpt w]
    puts $feeds [format "%-9s %-6s %9s %9s %9s %9s %9s %9s" partition corner pin insertion registers top offset input]
    foreach corner {slow fast} {
        set top [top_mean $block $corner]
        foreach inst $partitions {
            set pin [feed_pin $inst $corner]
            set insertion [insertion [[$inst getMaster] getName] $corner]
            puts $feeds [format "%-9s %-6s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $corner $pin $insertion \
                [expr {$pin + $insertion}] $top [expr {$pin + $insertion - $top}] [input_margin $inst $corner]]
        }
    }
    close $feeds
}

# The swaps go into a second copy of the routed database. In the timer's own copy, each swap
# also tore up the wires of the cell's nets for global routing, which tracks the cell.
set copy [odb::dbDatabase_create]
odb::read_db $copy $build/route.odb
set copy_block [[$copy getChip] getBlock]

# A filler beside a swapped cell takes its new flavor, so that no filler is left as a sliver
# of another implant between two cells.
set ending [dict create]
set starting [dict create]
foreach inst [$copy_block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set ending [$box yMin],[$box xMax] $inst
    dict set starting [$box yMin],[$box xMin] $inst
}
foreach {name master} $swaps {
    set inst [$copy_block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$copy findMaster $master]
    $inst setDoNotTouch $held
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor
    set box [$inst getBBox]
    foreach {side key} [list $ending [$box yMin],[$box xMin] $starting [$box yMin],[$box xMax]] {
        if {![dict exists $side $key]} continue
        set filler [dict get $side $key]
        set filler_master [regsub {_ASAP7_75t_(L|R|SL)$} [[$filler getMaster] getName] _ASAP7_75t_$flavor]
        $filler swapMaster [$copy findMaster $filler_master]
    }
}

set listing [open $build/reports/eco_summary.rpt w]
puts $listing "threshold swaps [expr {[llength $swaps] / 2}]"
close $listing

odb::write_db $copy $build/eco.odb
odb::write_def $copy_block $build/eco.def

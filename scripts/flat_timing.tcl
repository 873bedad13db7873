# Flat timing of the slice: the top's final netlist linked with each partition's, every copy
# with its own extracted parasitics, in one mode at one corner. Reports setup and hold, and
# checks each partition's port budgets against the arrivals that the flat design gives.
#   MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl
# SIGNOFF_DIR (default build/signoff) holds the three levels' sign-off runs. SDC names another
# top SDC, for the test with a bad input, and OUT another folder for the reports than build/flat.
set mode $::env(MODE)
set corner $::env(CORNER)
set runs [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/dir_slice/dir_slice.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat"}]/$mode/$corner
file mkdir $out
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach level {dir_bank dir_tracker dir_slice} {
    foreach file [list $runs/$level/layout/final.v $runs/$level/parasitics/$kit_corner.spef] {
        if {![file exists $file]} {
            error "$file is missing: run the sign-off of $level first"
        }
    }
}

# Cells at this corner, and the register files' typical views
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Netlists and parasitics, each partition copy by its own path
foreach level {dir_bank dir_tracker dir_slice} {
    read_verilog $runs/$level/layout/final.v
}
link_design dir_slice
read_spef $runs/dir_slice/parasitics/$kit_corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $runs/dir_bank/parasitics/$kit_corner.spef
}
read_spef -path u_tracker $runs/dir_tracker/parasitics/$kit_corner.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
source scripts/gate_enables.tcl
set gates [gate_enable_line dir_slice $mode $corner $out/gates.rpt]

# Each partition's budgets, against the mean clock arrival at its own registers: the latest
# input (70% of the period in a bank, 65% in the tracker), the earliest input (0 ps) and the
# latest output (25% of the period in a bank, 20% in the tracker). Outside shift, a bank's
# lookup inputs may come until 35% of the period and its BIST inputs until 50%, since they reach
# the register files' clock gates in the same cycle (flow/dir_bank/dir_bank.sdc), and the
# tracker's BIST inputs until 50% (flow/dir_tracker/dir_tracker.sdc). The rising and the
# falling arrival are each held to every budget.
proc budgets {partition period} {
    set shares [expr {$partition eq "u_tracker" ? {0.65 0.20} : {0.70 0.25}}]
    lassign $shares input output
    return [dict create input_max [expr {$input * $period}] input_min 0.0 output_max [expr {$output * $period}]]
}
proc input_max_budget {partition port period mode} {
    if {$partition eq "u_tracker" && $mode ne "shift" && [string match bist_* $port]} {
        return [expr {0.50 * $period}]
    }
    if {$partition ne "u_tracker" && $mode ne "shift"} {
        if {[string match lk_* $port]} {
            return [expr {0.35 * $period}]
        }
        if {[string match bist_* $port]} {
            return [expr {0.50 * $period}]
        }
    }
    return [dict get [budgets $partition $period] input_max]
}
# Least margin of each budget by port and edge. An untimed edge reads -INF or INF, so its
# margin is infinite and never the least.
proc keep {figure port edge margin} {
    upvar margins margins
    if {![dict exists $margins $figure $port $edge] || $margin < [dict get $margins $figure $port $edge]} {
        dict set margins $figure $port $edge $margin
    }
}
set latencies [dict get [::clock_arrival::latencies] clk]
set failures 0
set partition_means {}
set table [open $out/budgets.rpt w]
puts $table [format "%-10s %10s %12s %12s %12s" partition mean_ps input_max input_min output_max]
# Each input port's latest-arrival budget and latest arrival, for the budget document
set port_table [open $out/port_budgets.rpt w]
puts $port_table [format "%-10s %-20s %10s %10s" partition port budget_ps arrival_ps]
# Each budget's port with the least margin, its margin on each edge, and the edge that set it
set edge_table [open $out/worst_ports.rpt w]
puts $edge_table [format "%-10s %-11s %-4s %9s %9s  %s" partition budget edge rise_ps fall_ps port]
set edges {rise fall}
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_tracker} {
    set times {}
    dict for {pin corners} $latencies {
        if {[string match $partition/* [get_full_name $pin]]} {
            lappend times [lindex [dict values $corners] 0]
        }
    }
    if {![llength $times]} {
        error "no register of $partition has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    lappend partition_means $partition $mean
    set budget [budgets $partition $period]
    set margins [dict create]
    set port_latest [dict create]
    foreach pin [get_pins $partition/*] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk}} continue
        set net [get_nets -quiet $partition/$port]
        if {$net eq ""} continue
        set direction [get_property $pin direction]
        set input_budget [input_max_budget $partition $port $period $mode]
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[get_property $leaf is_hierarchical]} continue
            set leaf_direction [get_property $leaf direction]
            foreach edge $edges {
                set late [expr {[get_property $leaf arrival_max_$edge] - $mean}]
                if {$direction eq "input" && $leaf_direction eq "input"} {
                    set early [expr {[get_property $leaf arrival_min_$edge] - $mean}]
                    keep input_max $port $edge [expr {$input_budget - $late}]
                    keep input_min $port $edge [expr {$early - [dict get $budget input_min]}]
                    if {![dict exists $port_latest $port] || $late > [dict get $port_latest $port]} {
                        dict set port_latest $port $late
                    }
                } elseif {$direction eq "output" && $leaf_direction eq "output"} {
                    keep output_max $port $edge [expr {[dict get $budget output_max] - $late}]
                }
            }
        }
    }
    dict for {port late} $port_latest {
        puts $port_table [format "%-10s %-20s %10.1f %10.1f" $partition $port [input_max_budget $partition $port $period $mode] $late]
    }
    set worst [dict create]
    foreach figure {input_max input_min output_max} {
        set least inf
        set least_port -
        set least_edge -
        if {[dict exists $margins $figure]} {
            dict for {port by_edge} [dict get $margins $figure] {
                dict for {edge margin} $by_edge {
                    if {$margin < $least} {
                        set least $margin
                        set least_port $port
                        set least_edge $edge
                    }
                }
            }
        }
        dict set worst $figure $least
        set shown {}
        foreach edge {rise fall} {
            if {[dict exists $margins $figure $least_port $edge]} {
                lappend shown [format %.1f [dict get $margins $figure $least_port $edge]]
            } else {
                lappend shown -
            }
        }
        puts $edge_table [format "%-10s %-11s %-4s %9s %9s  %s" $partition $figure $least_edge {*}$shown $least_port]
    }
    puts $table [format "%-10s %10.1f %12.1f %12.1f %12.1f" $partition $mean \
        [dict get $worst input_max] [dict get $worst input_min] [dict get $worst output_max]]
    dict for {name margin} $worst {
        if {$margin < 0} {
            incr failures
        }
    }
}
close $table
close $port_table
close $edge_table

# Clock across the levels: insertion at the top's registers, each partition's mean against
# it (at most 5% of the period apart), and the skew over every register of the slice
set top_times {}
set all_times {}
dict for {pin corners} $latencies {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all_times $time
    if {![regexp {^(u_bank[0-3]|u_tracker)/} [get_full_name $pin]]} {
        lappend top_times $time
    }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
set clock_report [open $out/clock.rpt w]
puts $clock_report [format "top registers: mean insertion %.1f ps" $top_mean]
puts $clock_report [format "all registers: %.1f to %.1f ps, skew %.1f ps" [tcl::mathfunc::min {*}$all_times] \
    [tcl::mathfunc::max {*}$all_times] [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]]
foreach {partition mean} $partition_means {
    set apart [expr {$mean - $top_mean}]
    puts $clock_report [format "%-10s mean %.1f ps, %+.1f ps from the top's" $partition $mean $apart]
    if {abs($apart) > 0.05 * $period} {
        incr failures
    }
}
close $clock_report

set summary [open $out/summary.rpt w]
puts $summary [format "flat %s %s: setup %.1f ps, hold %.1f ps, %d budget and clock misses" $mode $corner $setup $hold $failures]
close $summary
puts $gates
puts [exec cat $out/summary.rpt]
puts [exec cat $out/budgets.rpt]
puts [exec cat $out/worst_ports.rpt]
puts [exec cat $out/clock.rpt]
if {$setup < 0 || $hold < 0 || $failures} {
    puts "FLAT FAIL $mode $corner"
    exit 1
}
puts "FLAT PASS $mode $corner"

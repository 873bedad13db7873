# gate_enable_line LEVEL MODE CORNER: the worst setup and hold slack at the enable pins of the
# register files' clock gates in the linked, constrained design, as one line 'GATES ...'. It
# writes the worst setup paths to REPORT, and stops when the design has no gate or no timed
# path reaches one.
proc gate_enable_line {level mode corner report} {
    set enables {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend enables [get_pins [get_full_name $cell]/ENA]
        }
    }
    if {![llength $enables]} {
        error "$level has no clock gate"
    }
    set results {}
    foreach side {max min} {
        set ends [find_timing_paths -to $enables -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "no timed path reaches a gate's enable in $level ($mode, $corner, $side)"
        }
        set worst [lindex $ends 0]
        lappend results [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
    }
    report_checks -to $enables -path_delay max -digits 1 -fields {slew cap} > $report
    lassign $results setup setup_pin hold hold_pin
    return [format "GATES %-11s %-5s %-4s %3d enables  setup %7.1f ps at %s  hold %7.1f ps at %s" \
        $level $mode $corner [llength $enables] $setup $setup_pin $hold $hold_pin]
}

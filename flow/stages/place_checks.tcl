# Checks that stop the flow: an unconstrained endpoint, an illegal macro, an unconnected supply
set block [ord::get_db_block]

# Constraints
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $build/reports/check_setup.rpt
if {[file size $build/reports/check_setup.rpt] > 0} {
    puts [exec head -n 20 $build/reports/check_setup.rpt]
    error "check_setup found unconstrained or unclocked timing, see $build/reports/check_setup.rpt"
}

# Macros inside the core, on the manufacturing grid, fixed, R0 or MY, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        error "macro $name is [$macro getOrient], not R0 or MY"
    }
    if {![$macro isFixed]} {
        error "macro $name is not fixed"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$loose} {
    error "$loose supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

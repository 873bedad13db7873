# SLVT share of one level's routed database, held to the specification's 32% of cells
#   LEVEL=dir_bank DB=build/dir_bank/eco.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl
# A cell is a standard cell of the logic. Fill, decap and tap cells carry a threshold implant
# but no logic, so they are left out, and so are the macros (register files, partitions).
set level $::env(LEVEL)
set database $::env(DB)
set limit 32.0
if {![file exists $database]} {
    puts "SLVT FAIL $level: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "SLVT FAIL $level: $database holds no design"
    exit 1
}

# Count by flavor
set flavors [dict create L 0 R 0 SL 0]
set left_out [dict create physical 0 macro 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr left_out macro
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr left_out physical
    } elseif {[string match CORE* [$master getType]] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    } elseif {[$master getName] ni $unknown} {
        lappend unknown [$master getName]
    }
}
if {[llength $unknown]} {
    puts "SLVT FAIL $level: cells of no known threshold flavor: [join [lsort $unknown] {, }]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
if {$cells == 0} {
    puts "SLVT FAIL $level: $database has no logic cell"
    exit 1
}

# Judgement
set share [expr {100.0 * [dict get $flavors SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT %s %s: %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; left out %d fill, decap and tap, %d macros), at most %.0f%%" \
    $verdict $level $share $cells [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
    [dict get $left_out physical] [dict get $left_out macro] $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

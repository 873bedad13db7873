# Worst setup and hold slack at the enable pins of the register files' clock gates, in one mode
# at one corner, on a level's sign-off run (netlist and extracted parasitics). A report, not a
# check: sign-off times these pins with every other endpoint. It stops when a file is missing
# or the level has no gate.
#   LEVEL=dir_bank MODE=func CORNER=slow sta -no_init -no_splash -exit scripts/gate_timing.tcl
# For dir_slice the partitions' netlists are linked in, each copy with its own parasitics, as
# flat_timing.tcl does, which prints the same line for the slice.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set runs [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set levels [expr {$level eq "dir_slice" ? {dir_bank dir_tracker dir_slice} : [list $level]}]
foreach name $levels {
    foreach file [list $runs/$name/layout/final.v $runs/$name/parasitics/$kit_corner.spef] {
        if {![file exists $file]} {
            error "$file is missing: run the sign-off of $name first"
        }
    }
}
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib*]
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach name $levels {
    read_verilog $runs/$name/layout/final.v
}
link_design $level
read_spef $runs/$level/parasitics/$kit_corner.spef
if {$level eq "dir_slice"} {
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $bank $runs/dir_bank/parasitics/$kit_corner.spef
    }
    read_spef -path u_tracker $runs/dir_tracker/parasitics/$kit_corner.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc flow/$level/$level.sdc
set_propagated_clock [all_clocks]

source scripts/gate_enables.tcl
file mkdir build/flat
puts [gate_enable_line $level $mode $corner build/flat/gates_${level}_${mode}_$corner.rpt]

# Abstract of a placed partition for the top: LEF, and Liberty at one corner a session, because
# with both corners loaded the fast view would take the slow clock-to-output. The model has
# no derates and no driving cell on clk, since the top applies its own to the block's arcs.
source flow/stages/level.tcl
set corner $::env(CORNER)
set corners [list $corner]
read_db $build/place.odb
source flow/stages/setup.tcl
file mkdir $build/abstract

create_clock -name clk -period 1176 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $build/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}

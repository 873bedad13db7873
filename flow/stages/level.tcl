# Level, build folder and settings of the stage being run
set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source flow/$level/settings.tcl
file mkdir $build/reports

# Clock tree and hold defaults, which a level's settings may change
if {![info exists clock_buffers]} {
    set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
if {![info exists clock_root_buffer]} {
    set clock_root_buffer BUFx12_ASAP7_75t_L
}
# Hold margin in ps kept at the tree, for the delay that routing and extraction add
if {![info exists hold_margin]} {
    set hold_margin 15
}
# Global routing capacity left free on each layer, for the detailed router
if {![info exists layer_adjustment]} {
    set layer_adjustment 0.25
}
if {![info exists macro_clock_buffer]} {
    set macro_clock_buffer BUFx6f_ASAP7_75t_L
}

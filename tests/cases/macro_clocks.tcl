# The clock-tree stage's check of the register files' clock gates (flow/stages/macro_clocks.tcl)
# on the placed bank, as the stage sees it before the tree: FAULT=none must pass with all 16
# pins behind their own gates; FAULT=bypass joins one register file's read clock straight to
# the clock net, FAULT=shared puts its write clock behind its read clock's gate, and each of
# those must stop the check with an error that names the pin. Prints MACRO CLOCKS PASS or
# MACRO CLOCKS STOPPED with the error.
read_db build/dir_bank/place.odb
source flow/stages/macro_clocks.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro [lindex [lmap inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    set inst
}] 0]
switch $::env(FAULT) {
    none {}
    bypass {
        set iterm [$macro findITerm rclk]
        $iterm disconnect
        $iterm connect $clock_net
    }
    shared {
        set iterm [$macro findITerm wclk]
        $iterm disconnect
        $iterm connect [[$macro findITerm rclk] getNet]
    }
    default {
        error "unknown FAULT $::env(FAULT)"
    }
}
if {[catch {macro_clock_gates $block $clock_net} message]} {
    puts "MACRO CLOCKS STOPPED: $message"
} else {
    puts "MACRO CLOCKS PASS: [expr {[llength $message] / 2}] gated pins"
}

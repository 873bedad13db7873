# Global placement, then scan chains stitched by placement
source flow/stages/level.tcl
read_db $build/scan.odb
source flow/stages/setup.tcl

# The flow's own mode merges func, bist and shift at the functional clock.
set ::env(SIGNOFF_MODE) flow
read_sdc flow/$level/$level.sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Tie cells, one for each load, and buffers at the ports
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
buffer_ports

# Where inputs fan out far from their pins, their buffers are held at the pins during global
# placement. Otherwise the placer pulls a buffer to its loads and leaves the port's own weak
# driver on the long wire.
set anchored {}
if {[info exists anchor_input_buffers] && $anchor_input_buffers} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
        set pin [$bterm getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![string match input* [$inst getName]]} continue
            $inst setLocation [$pin xMin] [$pin yMin]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
        }
    }
}

global_placement -density $place_density -timing_driven -routability_driven
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# The stitch edits the database behind the timer's back, so it comes last in this session.
source flow/stages/stitch.tcl

write_db $build/global.odb

# The register files' clock gates, for the clock-tree stage of a partition.
#
# macro_clock_gates BLOCK CLOCK_NET returns {gate pin gate pin ...}: for each clock pin (rclk,
# wclk) of each register file, the clock gate that drives it alone, whose CLK is on CLOCK_NET.
# It stops with an error, naming every pin, if any register-file clock pin is on another net:
# on the clock net itself, behind a buffer, or behind a gate shared with another pin.
#
# macro_clocks_check BLOCK stops with an error unless each register-file clock pin is driven by
# its own clock gate whose CLK is on a clock net driven by a clock-tree buffer.
proc macro_clock_pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
        foreach name {rclk wclk} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no pin $name"
            }
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_label {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The gate that drives the pin's net, with the pin its only load, or "" with the reason
proc pin_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return [list "" "is not connected"]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list "" "has no driver on [$net getName]"]
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
        return [list "" "is driven by [$gate getName] ([[$gate getMaster] getName]), not by a clock gate"]
    }
    set loads [llength [$net getITerms]]
    if {$loads != 2} {
        return [list "" "shares its gate [$gate getName] with [expr {$loads - 2}] other pins"]
    }
    return [list $gate ""]
}

proc macro_clock_gates {block clock_net} {
    set gates {}
    set faults {}
    set pins [macro_clock_pins $block]
    foreach iterm $pins {
        lassign [pin_gate $iterm] gate reason
        if {$gate eq ""} {
            lappend faults "[pin_label $iterm] $reason"
            continue
        }
        set source [[$gate findITerm CLK] getNet]
        if {$source ne $clock_net} {
            set name [expr {$source eq "NULL" ? "no net" : [$source getName]}]
            lappend faults "[pin_label $iterm]: the CLK of its gate [$gate getName] is on $name, not on [$clock_net getName]"
            continue
        }
        lappend gates $gate $iterm
    }
    if {[llength $faults]} {
        error "register-file clock pins left unhandled:\n[join $faults \n]"
    }
    puts "register-file clock pins, each behind its own gate: [llength $pins]"
    return $gates
}

proc macro_clocks_check {block} {
    set faults {}
    set pins [macro_clock_pins $block]
    foreach iterm $pins {
        lassign [pin_gate $iterm] gate reason
        if {$gate eq ""} {
            lappend faults "[pin_label $iterm] $reason"
            continue
        }
        set source [[$gate findITerm CLK] getNet]
        set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
        if {$driver eq "NULL" || [$source getSigType] ne "CLOCK" || ![string match clkbuf* [[$driver getInst] getName]]} {
            lappend faults "[pin_label $iterm]: its gate [$gate getName] takes no clock from the tree"
        }
    }
    if {[llength $faults]} {
        error "register-file clock pins left unhandled:\n[join $faults \n]"
    }
    puts "register-file clock pins on the tree through their gates: [llength $pins]"
}

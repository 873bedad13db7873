# Scan chains of a placed or routed level, traced from each scan_in port to its scan_out port, and the
# level's netlist for the shift simulation. LEVEL names the level and OUT the folder to write.
set level $::env(LEVEL)
set out $::env(OUT)
read_db build/$level/$::env(STAGE).odb
set block [ord::get_db_block]
file mkdir $out

# Netlist without the physical-only cells, which have no model
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {[llength $signals] == 0} {
        lappend physical [$master getName]
    }
}
if {[llength $physical]} {
    write_verilog -remove_cells $physical $out/$level.v
} else {
    write_verilog $out/$level.v
}

# A link of a chain may pass buffers and inverters that repair put on a net that also feeds
# logic. Each end is returned with the parity of the inverters on its way.
proc link_ends {net} {
    set ends {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName] $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend ends [list flop $inst $parity]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
                lappend ends [list partition [list $inst $inner] $parity]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
                set next_parity [expr {$parity ^ [string match *INV $kind]}]
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next_parity]
                }
            }
        }
    }
    return $ends
}

# The port that drives a net, through buffers and inverters, with the parity on its way
proc net_source {net} {
    global sources
    if {[dict exists $sources $net]} {
        return [dict get $sources $net]
    }
    set result [list none {} 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list port [$bterm getName] 0]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                lassign [net_source $input] source name parity
                set result [list $source $name [expr {$parity ^ [string match *INV $kind]}]]
            }
        } else {
            set result [list cell [$inst getName] 0]
        }
    }
    dict set sources $net $result
    return $result
}
set sources {}

# Chains of the partitions that the top passes through, from their own tables. Only a
# partition has scan ports, the register files have none.
set partition_chains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_chains $master] || [[$inst getMaster] findMTerm {scan_in[0]}] eq "NULL"} continue
    set table [file join [file dirname $out] $master chains.txt]
    if {![file exists $table]} {
        puts "FAIL $level: no chain table of $master at $table"
        exit 1
    }
    set channel [open $table]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3} {
            lassign $line chain length parity
            dict set partition_chains $master $chain [list $length $parity]
        }
    }
    close $channel
}
set listing [open $out/partitions.txt w]
foreach master [dict keys $partition_chains] {
    puts $listing $master
}
close $listing

set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    $bterm getName
}]]

set failures 0
set on_chain {}
set table [open $out/chains.txt w]
foreach port $chain_ports {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set length 0
    set parity 0
    set fault ""
    set bad_enable 0
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "ends on an unconnected pin after $length flops"
            break
        }
        set ends [link_ends $net]
        set scan_ends [lsearch -all -inline -regexp $ends {^(flop|partition) }]
        set own_end [lsearch -inline -exact -index 1 $ends "scan_out\[$chain\]"]
        if {$own_end ne ""} {
            if {[llength $scan_ends]} {
                set fault "runs on past scan_out\[$chain\]"
            }
            set parity [expr {$parity ^ [lindex $own_end 2]}]
            break
        }
        if {[llength $scan_ends] == 0} {
            set outputs [lmap end [lsearch -all -inline -index 0 $ends port] {lindex $end 1}]
            if {[llength $outputs]} {
                set fault "ends after $length flops at $outputs"
            } else {
                set fault "ends after $length flops, at neither a scan flop nor a port"
            }
            break
        }
        if {[llength $scan_ends] > 1} {
            set fault "forks into [llength $scan_ends] links after $length flops"
            break
        }
        lassign [lindex $scan_ends 0] kind target link_parity
        if {$kind eq "flop"} {
            if {[dict exists $on_chain $target]} {
                set fault "meets [$target getName] a second time"
                break
            }
            dict set on_chain $target $chain
            incr length
            # SDFH has QN only, so every flop inverts.
            set parity [expr {$parity ^ $link_parity ^ 1}]
            set enable [[$target findITerm SE] getNet]
            if {$enable eq "NULL" || [lrange [net_source $enable] 0 2] ne [list port scan_en 0]} {
                incr bad_enable
            }
            set net [[$target findITerm QN] getNet]
        } else {
            lassign $target inst inner
            set master [[$inst getMaster] getName]
            if {![dict exists $partition_chains $master $inner]} {
                set fault "enters chain $inner of [$inst getName], which $master does not have"
                break
            }
            lassign [dict get $partition_chains $master $inner] inner_length inner_parity
            if {$inner_length < 0} {
                set fault "passes chain $inner of [$inst getName], which is broken"
                break
            }
            incr length $inner_length
            set parity [expr {$parity ^ $link_parity ^ $inner_parity}]
            set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
        }
    }
    if {$fault eq "" && $bad_enable} {
        set fault "has $bad_enable flops whose SE does not come from scan_en"
    }
    if {$fault eq "" && $length > 400} {
        set fault "holds $length flops, more than 400"
    }
    if {$fault eq ""} {
        puts $table "$chain $length $parity"
        puts "chain $chain: $length flops, [expr {$parity ? {inverting} : {not inverting}}]"
    } else {
        puts $table "$chain -1 0"
        puts "FAIL chain $chain: scan_in\[$chain\] $fault"
        incr failures
    }
}
close $table

set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$off_chain} {
    puts "FAIL $level: $off_chain of [llength $scan_flops] scan flops are on no chain"
    incr failures
}
set plain_flops [llength [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set inst
}]]
puts "$level: [llength $chain_ports] chains, [llength $scan_flops] scan flops of its own, $plain_flops flops without scan"
if {$failures} {
    exit 1
}

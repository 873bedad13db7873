# Pin rows along one die edge, shared by the levels' pin scripts

# The bits of each named port in order, bit 0 first
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name ne $name && ![string match "$name\\\[*\\\]" $bterm_name]} continue
            set bterm_name
        }]]
        if {![llength $found]} {
            error "no port $name"
        }
        lappend bits {*}$found
    }
    return $bits
}

# Places the pins evenly from lo to hi (um along the edge, west to east or south to north),
# taking the layers in turn. Each pin goes on the nearest track that is free, clear of the
# supply straps listed in keepouts (layer {lo hi} ...) and past the pin before it, on its
# layer or, where that layer is blocked, on the next one.
proc place_pin_row {edge pins lo hi layers {keepouts {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($hi - $lo) / ($count - 1) : 0}]
    set last -1.0
    set index 0
    foreach pin $pins {
        set along [expr {$lo + $index * $step}]
        set turn [expr {$index % [llength $layers]}]
        set best ""
        foreach layer [concat [lrange $layers $turn end] [lrange $layers 0 [expr {$turn - 1}]]] {
            set grid [$block findTrackGrid [$tech findLayer $layer]]
            set tracks [expr {$edge in {east west} ? [$grid getGridY] : [$grid getGridX]}]
            foreach track $tracks {
                set position [ord::dbu_to_microns $track]
                if {$position <= $last || [info exists ::pin_rows_used($layer,$position)]} continue
                set clear 1
                foreach {keepout_layer range} $keepouts {
                    if {$keepout_layer eq $layer && $position > [lindex $range 0] && $position < [lindex $range 1]} {
                        set clear 0
                    }
                }
                if {!$clear} continue
                if {$best eq "" || abs($position - $along) < abs([lindex $best 1] - $along)} {
                    set best [list $layer $position]
                }
            }
            if {$best ne "" && abs([lindex $best 1] - $along) <= $step / 2} break
        }
        lassign $best layer position
        set ::pin_rows_used($layer,$position) 1
        set last $position
        set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
        switch $edge {
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size [list 0.5 $width] }
            east  { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size [list 0.5 $width] }
            south { set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size [list $width 0.5] }
            north { set location [list $position [ord::dbu_to_microns [$die yMax]]]; set size [list $width 0.5] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# Strap bands of a grid layer across the core, widened by their spacing, as keepouts for place_pin_row
proc strap_keepouts {layer width spacing pitch offset from to} {
    set keepouts {}
    for {set start [expr {$from + $offset}]} {$start < $to} {set start [expr {$start + $pitch}]} {
        lappend keepouts $layer [list [expr {$start - $spacing}] [expr {$start + 2 * $width + 2 * $spacing}]]
    }
    return $keepouts
}

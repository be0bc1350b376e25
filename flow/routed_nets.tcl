# Net wiring of a routed block

# Shapes of one wire, segments as rectangles and vias by name and origin
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                lappend shapes [list via [$via getName] $x $y]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

# Wiring of every net, regular and special, as a sorted shape list
proc net_wiring {block} {
    set wiring [dict create]
    foreach net [$block getNets] {
        set shapes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [wire_shapes $wire]
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes [list special via [$via getName] [$box xMin] [$box yMin]]
                } else {
                    lappend shapes [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set wiring [$net getName] [lsort $shapes]
    }
    return $wiring
}

# Names of the nets whose wiring differs, or that only one side has
proc wiring_differences {before after} {
    set names {}
    dict for {name shapes} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $shapes} {
            lappend names $name
        }
    }
    dict for {name shapes} $after {
        if {![dict exists $before $name]} {
            lappend names $name
        }
    }
    return [lsort $names]
}

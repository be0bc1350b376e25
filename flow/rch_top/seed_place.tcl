# Top placement seed

# Start each unit in its part of the band, and place from there without the
# placer's own start at the die centre. From the centre, which lies over the
# banks, the placer spread every unit along the whole band, and the wires
# between its ends crowded the passes over the stores and beside the
# converter (trial global route: 44,940 overflow).
set block [ord::get_db_block]
set band $::env(RCH_BAND)
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Set the parts: the packet unit and code generator west, the sample path
# over the converter and stores, and tracking east with the mixer that feeds it
set parts [dict create \
    west [list 20.0 700.0 10.0 [expr {$band - 10.0}]] \
    middle [list 700.0 [expr {$die_width - 700.0}] 280.0 [expr {$band - 10.0}]] \
    east [list [expr {$die_width - 700.0}] [expr {$die_width - 20.0}] 10.0 [expr {$band - 10.0}]]]
set units {
    u_packet/* west
    u_codegen/* west
    u_frontend/u_mix/* east
    u_frontend/u_carrier/* east
    u_tracking/* east
    * middle
}

# Scatter each cell over its part, with a fixed seed so that runs repeat
expr {srand(20261223)}
set seeded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    foreach {pattern part} $units {
        if {[string match $pattern [$inst getName]]} {
            break
        }
    }
    lassign [dict get $parts $part] x0 x1 y0 y1
    set x [expr {$x0 + rand() * ($x1 - $x0)}]
    set y [expr {$y0 + rand() * ($y1 - $y0)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded
}
puts "seed_place: $seeded cells seeded in three parts of the band"

# Macro pin side

# Return the edge (N, S, E or W) nearest the centre of an instance's signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$iterm getBBox]
        set x_sum [expr {$x_sum + ([$shape xMin] + [$shape xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$shape yMin] + [$shape yMax]) / 2.0}]
        incr count
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    set gaps [dict create \
        W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}] \
        S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

# ============================================================================
# bumps.tcl
# Supply bump grid over the die
# ============================================================================

# Each rail has a 4 x 4 grid of 16 um pads at a 50 um pitch, and the VSS
# grid sits half a pitch from the VDD grid in both directions. The two
# grids together are centred on the die.
set bump_pitch 50.0
set bump_pad   16.0
set bump_count 4

proc bump_positions {length offset} {
    set first [expr {$length / 2 - ($::bump_count - 0.5) * $::bump_pitch / 2 + $offset}]
    set positions {}
    for {set index 0} {$index < $::bump_count} {incr index} {
        lappend positions [expr {$first + $index * $::bump_pitch}]
    }
    return $positions
}

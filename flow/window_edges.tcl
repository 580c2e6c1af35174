# ============================================================================
# window_edges.tcl
# Nets whose stored wires end on a router window edge
# ============================================================================

# The router reads every stored wire again in windows of 7 x 7 gcells, at
# offset 0 in its first pass, -2 in its second and other offsets later. A
# stored wire that ends on a window edge inside a pin with no access point
# in the window on that side stops it with DRT-1231, whatever was changed.
# The procedure returns such nets, as name and net pairs, so that they lose
# their wires before a detailed route on a routed database.

# Windows of one pass that hold a coordinate, two where it lies on an edge
proc window_spans {coordinate origin offset} {
    set low [expr {$coordinate - ($coordinate - $origin - $offset * $::gcell) % $::window}]
    set spans [list [list $low [expr {$low + $::window}]]]
    if {$low == $coordinate} {
        lappend spans [list [expr {$low - $::window}] $low]
    }
    return $spans
}

proc window_edge_nets {block} {
    set grid [$block getGCellGrid]
    set grid_x [lindex [$grid getGridX] 0]
    set grid_y [lindex [$grid getGridY] 0]
    set ::gcell [expr {[lindex [$grid getGridX] 1] - $grid_x}]
    set ::window [expr {7 * $::gcell}]

    # Macro pins have no preferred access point, so all of theirs are read
    set macro_points {}
    foreach point [$block getAccessPoints] {
        set mpin [$point getMPin]
        if {$mpin ne "NULL" && [[[$mpin getMTerm] getMaster] isBlock]} {
            dict lappend macro_points $mpin [$point getPoint]
        }
    }

    set edge_nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        set ends {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                set layers [list [$decoder getLayer]]
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                continue
            }
            lassign [$decoder getPoint] x y
            foreach offset {0 -1 -2 -3 -4 -5 -6} {
                set x_spans [window_spans $x $grid_x $offset]
                set y_spans [window_spans $y $grid_y $offset]
                if {[llength $x_spans] > 1 || [llength $y_spans] > 1} {
                    foreach layer $layers {
                        lappend ends $x $y $layer $x_spans $y_spans
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {![llength $ends]} {
                break
            }
            set shapes [$iterm getGeometries]
            set points {}
            lassign [[$iterm getInst] getLocation] origin_x origin_y
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] point_x point_y
                lappend points [expr {$origin_x + $point_x}] [expr {$origin_y + $point_y}]
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                if {![dict exists $macro_points $mpin]} {
                    continue
                }
                foreach point [dict get $macro_points $mpin] {
                    lassign $point point_x point_y
                    set point_x [expr {$origin_x + $point_x}]
                    set point_y [expr {$origin_y + $point_y}]
                    foreach shape $shapes {
                        set rect [lindex $shape 1]
                        if {$point_x >= [$rect xMin] && $point_x <= [$rect xMax]
                            && $point_y >= [$rect yMin] && $point_y <= [$rect yMax]} {
                            lappend points $point_x $point_y
                            break
                        }
                    }
                }
            }
            foreach shape $shapes {
                lassign $shape layer rect
                foreach {x y end_layer x_spans y_spans} $ends {
                    if {$end_layer ne $layer || $x < [$rect xMin] || $x > [$rect xMax]
                        || $y < [$rect yMin] || $y > [$rect yMax]} {
                        continue
                    }
                    foreach x_span $x_spans {
                        foreach y_span $y_spans {
                            set reached 0
                            foreach {point_x point_y} $points {
                                if {$point_x >= [lindex $x_span 0] && $point_x <= [lindex $x_span 1]
                                    && $point_y >= [lindex $y_span 0] && $point_y <= [lindex $y_span 1]} {
                                    set reached 1
                                    break
                                }
                            }
                            if {!$reached} {
                                dict set edge_nets [$net getName] $net
                            }
                        }
                    }
                }
            }
        }
    }
    return $edge_nets
}

# ============================================================================
# route_markers.tcl
# Detailed route on a routed database, and the nets of the router's markers
# ============================================================================

# A detailed route on a routed database can stop with DRT-1231 on a pin
# without access point, on a net that was not touched. That net loses its
# wires and the route runs again, ten attempts at most. The caller defines
# destroy_wires and the global block; attempts counts the routes run.
set attempts 0
proc route_attempts {arguments} {
    global block attempts
    for {set attempt 1} {1} {incr attempt} {
        incr attempts
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
        if {$attempt == 10 || ![llength $pins]} {
            error "detailed_route failed: $message"
        }
        set blocked {}
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "detailed_route failed on $pin, which is not found in the database"
            }
            dict set blocked [[$iterm getNet] getName] [$iterm getNet]
        }
        puts "ECO: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [dict size $blocked] nets lose their wires"
        destroy_wires $blocked
    }
}

# The router's marker report names the nets of each marker as
# "srcs: net:A net:B" (and "obs:" or "inst:" for other shapes). The
# procedure returns the signal nets among them as name and net pairs, so
# that they lose their wires and are routed once more. The supplies are
# special nets and keep theirs. A marker line that cannot be read stops the
# stage.
proc marker_nets {block report} {
    if {![file exists $report]} {
        error "no marker report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set markers 0
    foreach line [split $text \n] {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} {
                continue
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "marker report names net $name, which is not in the database"
            }
            if {![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {$markers > 0 && ![dict size $nets]} {
        error "$markers markers in $report name no signal net"
    }
    return $nets
}

proc marker_count {report} {
    if {![file exists $report]} {
        error "no marker report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# A marker between a signal wire and a supply strap, where the straps of a
# layer stand closer than a signal wire and its spacing need (run 16: M6
# straps of the table macros' grid, 0.288 um wide with 0.252 um gaps, where
# the router ran a signal wire into a gap beside a strap's end, in A0 and
# again in A1), is cured at its place: each narrow gap between straps of
# that layer within 2.5 um of the marker gets a routing obstruction, from
# 1 um before the marker to 1 um after it along the layer, so that the
# router leaves the gaps empty. An obstruction is no layout shape. Returns
# the number of obstructions made.
proc close_strap_gaps {block report} {
    set tech [[$block getDataBase] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(2.5 * $dbu)}]
    set margin [expr {round(1.0 * $dbu)}]
    set narrow [expr {round(1.0 * $dbu)}]
    set file [open $report]
    set text [read $file]
    close $file
    set made 0
    set sources {}
    foreach line [split $text \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer_name]} {
            continue
        }
        set special 0
        set signal 0
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net isSpecial]} {
                    set special 1
                } else {
                    set signal 1
                }
            }
        }
        set sources {}
        if {!$special || !$signal} {
            continue
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "marker report names layer $layer_name, which is not in the technology"
        }
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                     [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        # Along the layer's direction and across it
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign $box a0 c0 a1 c1
        } else {
            lassign $box c0 a0 c1 a1
        }
        set spans {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
                        continue
                    }
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set s [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    } else {
                        set s [list [$shape yMin] [$shape xMin] [$shape yMax] [$shape xMax]]
                    }
                    lassign $s sa0 sc0 sa1 sc1
                    if {$sa1 < $a0 - $margin || $sa0 > $a1 + $margin} {
                        continue
                    }
                    if {$sc1 < $c0 - $reach || $sc0 > $c1 + $reach} {
                        continue
                    }
                    lappend spans [list $sc0 $sc1]
                }
            }
        }
        set spans [lsort -integer -index 0 $spans]
        set reached [lindex $spans 0 1]
        foreach span [lrange $spans 1 end] {
            lassign $span low high
            if {$low > $reached && $low - $reached < $narrow} {
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    odb::dbObstruction_create $block $layer [expr {$a0 - $margin}] $reached [expr {$a1 + $margin}] $low
                } else {
                    odb::dbObstruction_create $block $layer $reached [expr {$a0 - $margin}] $low [expr {$a1 + $margin}]
                }
                incr made
            }
            set reached [expr {max($reached, $high)}]
        }
    }
    return $made
}

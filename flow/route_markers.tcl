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
        # The names are read as written, with the report's escapes; the
        # line is not parsed as a list, which would drop them.
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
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


# ============================================================================
# pending.tcl
# Listed misses of the own checks
# ============================================================================

# A row of signoff/pending keyed own:CHECK:ITEM lists a miss of an own check
# with its figure as the first word of the reason. The miss is taken as
# listed only while the check measures that figure exactly, so a changed
# design or a planted case still fails, and a listed item that passes fails
# too, because its row must then be removed.
proc pending_figure {key} {
    set path signoff/pending
    if {[info exists ::env(PENDING_FILE)]} {
        set path $::env(PENDING_FILE)
    }
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set rows [split [read $file] \n]
    close $file
    foreach row $rows {
        if {[lindex $row 0] eq $key} {
            return [lindex $row 1]
        }
    }
    return ""
}

# Prints one item as pass, open (listed with this figure) or FAIL, and
# returns pass, open or fail
proc judge_item {key ok name figure detail} {
    set listed [pending_figure $key]
    if {$ok && $listed eq ""} {
        puts [format "pass  %-28s %s" $name $detail]
        return pass
    }
    if {$ok} {
        puts [format "FAIL  %-28s %s, but signoff/pending lists it as a miss at %s: remove the row" $name $detail $listed]
        return fail
    }
    if {$listed eq $figure} {
        puts [format "open  %-28s %s, listed in signoff/pending" $name $detail]
        return open
    }
    if {$listed ne ""} {
        puts [format "FAIL  %-28s %s, and signoff/pending lists it at %s" $name $detail $listed]
        return fail
    }
    puts [format "FAIL  %-28s %s" $name $detail]
    return fail
}

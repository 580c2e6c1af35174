# ============================================================================
# count_eco_gates.tcl
# Spare gates per change and frozen cells of A1
# ============================================================================

set build    $::env(IRP_BUILD)
set base     build/irp
set database $build/6_final.odb
set output   $build/eco_a1_count.txt
if {[info exists ::env(A0_BUILD)]} {
    set base $::env(A0_BUILD)
}
if {[info exists ::env(ECO_DB)]} {
    set database $::env(ECO_DB)
}
if {[info exists ::env(ECO_COUNT)]} {
    set output $::env(ECO_COUNT)
}
set cell_list $build/eco_a1_cells.txt
set gate_limit 30

set lines {}
set failed 0

proc result {ok name detail} {
    global lines failed
    if {!$ok} {
        incr failed
    }
    lappend lines [format "%s  %-10s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

proc listing {names} {
    return [expr {[llength $names] ? ": [join $names {, }]" : ""}]
}

proc finish {} {
    global lines failed output
    file mkdir [file dirname $output]
    set file [open $output w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit [expr {$failed > 0}]
}

foreach file [list $base/6_final.odb $database $cell_list] {
    if {![file exists $file]} {
        result 0 input "$file is missing"
        finish
    }
}

# ----------------------------------------------------------------------------
# Both databases
# ----------------------------------------------------------------------------

# Each cell's place and master, and the net on each of its pins
proc snapshot {block} {
    set cells {}
    set pins {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set cells $name [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            dict set pins "$name [[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return [list $cells $pins]
}

set base_database [odb::dbDatabase_create]
odb::read_db $base_database $base/6_final.odb
lassign [snapshot [[$base_database getChip] getBlock]] base_cells base_pins
odb::dbDatabase_destroy $base_database

read_db $database
set block [ord::get_db_block]
lassign [snapshot $block] eco_cells eco_pins

# ----------------------------------------------------------------------------
# Frozen cells
# ----------------------------------------------------------------------------

set added {}
set removed {}
set moved {}
set remastered {}
dict for {name now} $eco_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_cells $name] x y orient master
    lassign $now new_x new_y new_orient new_master
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
        lappend moved "$name ($x $y $orient -> $new_x $new_y $new_orient)"
    }
    if {$master ne $new_master} {
        lappend remastered "$name ($master -> $new_master)"
    }
}
dict for {name then} $base_cells {
    if {![dict exists $eco_cells $name]} {
        lappend removed $name
    }
}
result [expr {![llength $added]}]      added      "[llength $added] cells[listing $added]"
result [expr {![llength $removed]}]    removed    "[llength $removed] cells[listing $removed]"
result [expr {![llength $moved]}]      moved      "[llength $moved] cells[listing $moved]"
result [expr {![llength $remastered]}] master     "[llength $remastered] cells[listing $remastered]"

# ----------------------------------------------------------------------------
# Changed connections
# ----------------------------------------------------------------------------

set spare_changed {}
set other_changed {}
dict for {pin net} $eco_pins {
    if {![dict exists $base_pins $pin] || [dict get $base_pins $pin] eq $net} {
        continue
    }
    set inst [lindex $pin 0]
    if {[regexp {^spare_\d+_} $inst]} {
        dict set spare_changed $inst 1
    } else {
        dict set other_changed $pin 1
    }
}

# A spare tie cell is in use once its net reaches a cell outside the spares
set ties_used {}
foreach inst [$block getInsts] {
    if {![string match spare_*_tie_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![regexp {^spare_\d+_} [[$load getInst] getName]]} {
                dict set ties_used [$inst getName] 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Cells and pins by change
# ----------------------------------------------------------------------------

# Lines of the ECO's list: change, kind (spare, tie, target) and name, with
# the pin after a target's cell
set listed {}
set file [open $cell_list]
foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3} {
        continue
    }
    lassign $fields change kind name pin
    if {$kind eq "target"} {
        set name "$name $pin"
    }
    dict set listed $kind $name $change
}
close $file
foreach kind {spare tie target} {
    if {![dict exists $listed $kind]} {
        dict set listed $kind {}
    }
}

proc compare_sets {name found listed what} {
    set missing {}
    foreach item [dict keys $found] {
        if {![dict exists $listed $item]} {
            lappend missing $item
        }
    }
    set unchanged {}
    foreach item [dict keys $listed] {
        if {![dict exists $found $item]} {
            lappend unchanged $item
        }
    }
    result [expr {![llength $missing]}] $name "[llength $missing] $what changed but not in the ECO list[listing $missing]"
    result [expr {![llength $unchanged]}] $name "[llength $unchanged] $what in the ECO list but unchanged[listing $unchanged]"
}
compare_sets spares  $spare_changed [dict get $listed spare]  "spare cells"
compare_sets ties    $ties_used     [dict get $listed tie]    "spare ties"
compare_sets pins    $other_changed [dict get $listed target] "pins of other cells"

# Each group of used cells joined by signal nets in A1 must reach a target
# pin of its own change and hold no cell of the other change. Scan and
# clock pins join nothing, since every flop shares them.
set members {}
dict for {kind entries} $listed {
    dict for {name change} $entries {
        dict set members [lindex $name 0] $change
    }
}
set group_of {}
proc find_group {name} {
    global group_of
    while {[dict exists $group_of $name] && [dict get $group_of $name] ne $name} {
        set name [dict get $group_of $name]
    }
    return $name
}
dict for {name change} $members {
    dict set group_of $name $name
}
dict for {name change} $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[dict exists $members $other_name] && $other_name ne $name} {
                dict set group_of [find_group $other_name] [find_group $name]
            }
        }
    }
}
set groups {}
dict for {name change} $members {
    dict lappend groups [find_group $name] $name
}
dict for {root names} $groups {
    set changes [lsort -unique [lmap name $names {dict get $members $name}]]
    set targets {}
    dict for {pin change} [dict get $listed target] {
        if {[lindex $pin 0] in $names} {
            lappend targets $pin
        }
    }
    result [expr {[llength $changes] == 1 && [llength $targets] > 0}] attribution \
        "change [join $changes {, }] cells [join $names {, }] reach [llength $targets] target pins"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts {}
set types {}
foreach kind {spare tie} {
    dict for {name change} [dict get $listed $kind] {
        if {![regexp {^spare_\d+_(.+)_\d+$} $name -> type] || [string match spare_*_tie_* $name]} {
            set type tie
        }
        dict incr counts $change 1
        dict lappend types $change $type
    }
}
foreach change [lsort [dict keys $counts]] {
    set mix {}
    foreach type [lsort -unique [dict get $types $change]] {
        lappend mix "[llength [lsearch -all -exact [dict get $types $change] $type]] $type"
    }
    result [expr {[dict get $counts $change] <= $gate_limit}] change_$change \
        "[dict get $counts $change] spare cells, limit $gate_limit: [join $mix {, }]"
}
set targets [dict get $listed target]
dict for {pin change} $targets {
    lappend lines [format "      target     change %s %s" $change $pin]
}

finish

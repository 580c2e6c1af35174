# ============================================================================
# check_spares.tcl
# Spare cell count, mix, reach, clocks, chains, ties, inventory
# ============================================================================

if {![info exists ::env(CHECK_DB)]} {
    puts "FAIL  database                     CHECK_DB is not set"
    exit 1
}
set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "FAIL  database                     $database is missing"
    exit 1
}
foreach {variable name} {SPARES_USED used_list SPARES_BASE_DB base_database} {
    if {[info exists ::env($variable)] && ![file exists $::env($variable)]} {
        puts [format "FAIL  %-28s %s" $name "$variable names $::env($variable), which is missing"]
        exit 1
    }
}
read_db $database

set block [ord::get_db_block]
set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The port that a clock pin is fed from, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV|HB)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# What drives a scan input, through buffers: a scan flop, a scan_in port or
# something else, with its name
proc chain_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_in* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            return none
        }
        set inst [$driver getInst]
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop [$inst getName]]
        }
        if {![is_buffer $inst]} {
            return none
        }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# The scan flops and scan_out ports that a flop output reaches through
# buffers
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [$inst getName]
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# The inputs of a spare that must sit on a tie cell: every signal input of
# a logic cell, D alone of a flop
proc tie_inputs {inst flop} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$flop && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        lappend inputs $iterm
    }
    return $inputs
}

proc is_tied {iterm} {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    return [expr {$driver ne "NULL" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]}]
}

# Pins and ports on the output nets of a cell, other than its own
proc output_loads {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    return $loads
}

proc is_free {inst flop} {
    foreach iterm [tie_inputs $inst $flop] {
        if {![is_tied $iterm]} {
            return 0
        }
    }
    return [expr {$flop || [output_loads $inst] == 0}]
}

# ----------------------------------------------------------------------------
# Spare cells by group
# ----------------------------------------------------------------------------

# Spares are named spare_<group>_<kind>_<index>, their tie cells
# spare_<group>_tie_<kind>.
set expected_mix {NAND2 5 NOR2 5 INV 5 AOI21 5 OAI21 5 XOR2 5 AO22 5 clk_flop 3 pclk_flop 2}

set instance_count 0
set spares {}
set groups {}
set mix    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $cell]} {
        continue
    }
    incr instance_count
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group] || [string match spare_*_tie_* $name]} {
        continue
    }
    if {[regexp {^SDF[HL]x} $cell]} {
        set kind [clock_root [[$inst findITerm CLK] getNet]]_flop
    } elseif {![regexp {^(NAND2|NOR2|INV|AOI21|OAI21|XOR2|AO22)x} $cell -> kind]} {
        set kind $cell
    }
    lappend spares [list $inst $group $kind]
    dict lappend groups $group $inst
    set count [expr {[dict exists $mix $group $kind] ? [dict get $mix $group $kind] + 1 : 1}]
    dict set mix $group $kind $count
}

set spare_count [llength $spares]
set share [expr {$instance_count ? 100.0 * $spare_count / $instance_count : 0.0}]
result [expr {$spare_count > 0 && $share >= 2.0}] count \
    [format "%d spare cells, %.2f%% of %d instances (fill cells aside)" $spare_count $share $instance_count]

# ----------------------------------------------------------------------------
# Mix and group count
# ----------------------------------------------------------------------------

set complete {}
set wrong {}
dict for {group members} $groups {
    set counts [dict get $mix $group]
    set ok [expr {[dict size $counts] == [dict size $expected_mix]}]
    dict for {kind count} $expected_mix {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} {
            set ok 0
        }
    }
    if {$ok} {
        lappend complete $group
    } else {
        lappend wrong "spare_$group ([join [lmap {kind count} $counts {string cat $kind=$count}] { }])"
    }
}
result [expr {[llength $wrong] == 0 && [dict size $groups] > 0}] mix \
    "[llength $complete] of [dict size $groups] groups hold the mix [lrange $wrong 0 1]"
result [expr {[llength $complete] >= 25}] groups "[llength $complete] complete groups, 25 needed"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Every row is sampled each micron and at both ends, and each point is
# measured to the nearest cell of a complete group. Groups are tried in order
# of their distance from the row, starting from the nearest group of the
# previous point, and a group's box bounds its distance from below.
set targets {}
foreach group $complete {
    set points [lmap inst [dict get $groups $group] {centre_of $inst}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend targets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
}

set reach 25.0
set samples 0
set worst 0.0
set worst_point {}
set outside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y  [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    set by_row {}
    foreach target $targets {
        lassign $target left bottom right top points
        lappend by_row [list [expr {max($bottom - $y, 0.0, $y - $top)}] $left $right $points]
    }
    set by_row [lsort -real -index 0 $by_row]

    set xs {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + 1.0}]} {
        lappend xs $x
    }
    lappend xs $x1
    set nearest {}
    foreach x $xs {
        incr samples
        set best 1e9
        foreach point $nearest {
            set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
        foreach candidate $by_row {
            lassign $candidate dy left right points
            if {$dy >= $best} {
                break
            }
            if {hypot(max($left - $x, 0.0, $x - $right), $dy) >= $best} {
                continue
            }
            foreach point $points {
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $points
                }
            }
        }
        if {$best > $reach} {
            incr outside
        }
        if {$best > $worst} {
            set worst $best
            set worst_point [format "%.1f %.1f" $x $y]
        }
    }
}
result [expr {$samples > 0 && [llength $targets] > 0 && $outside == 0}] reach \
    [format "%d row points, farthest %.1f um from a group at %s, %d beyond %.0f um" \
        $samples $worst $worst_point $outside $reach]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A spare flop must hang on a leaf net of the built tree, driven by a clock
# buffer or clock gate whose root is clk or pclk. On the root net there is no
# tree yet.
set flops 0
set on_leaf 0
set example ""
foreach spare $spares {
    lassign $spare inst group kind
    if {[string match *flop $kind]} {
        incr flops
    }
    if {$kind ni {clk_flop pclk_flop}} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set example "[$inst getName] on the root net [$net getName]"
    } elseif {![regexp {^(BUF|CKINV|INV|HB|ICG)} [[[$driver getInst] getMaster] getName]]} {
        set example "[$inst getName] clocked from [[$driver getInst] getName]"
    } else {
        incr on_leaf
    }
}
result [expr {$flops > 0 && $on_leaf == $flops}] clock_leaves "$on_leaf of $flops spare flops on a leaf net $example"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chained 0
set example ""
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind ni {clk_flop pclk_flop}} {
        continue
    }
    set source [lindex [chain_source [[$inst findITerm SI] getNet]] 0]
    set loads [llength [chain_loads [[$inst findITerm QN] getNet]]]
    if {$source eq "none"} {
        set example "[$inst getName] scan input off a chain"
    } elseif {$loads != 1} {
        set example "[$inst getName] output feeds $loads scan inputs or scan_out ports"
    } else {
        incr chained
    }
}
result [expr {$flops > 0 && $chained == $flops}] scan_chains "$chained of $flops spare flops on a chain $example"

# ----------------------------------------------------------------------------
# Cells used by the respin
# ----------------------------------------------------------------------------

# SPARES_USED names the cell list that the A1 ECO stage wrote. Its lines hold
# the change, the kind (spare, tie or target) and the cell, with the pin after
# a target cell. The spares listed there are left out of the tie checks.
set respin [info exists ::env(SPARES_USED)]
set used {}
if {$respin} {
    set spare_kinds {}
    foreach spare $spares {
        dict set spare_kinds [[lindex $spare 0] getName] [lindex $spare 2]
    }

    set problems {}
    set used_ties {}
    set targets 0
    set changes {}
    set number 0
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields change kind name pin
        if {![regexp {^[A-Z]$} $change] || $kind ni {spare tie target}
                || [llength $fields] != ($kind eq "target" ? 4 : 3)} {
            lappend problems "line $number malformed"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend problems "line $number: no cell $name"
            continue
        }
        dict set changes $change 1

        if {$kind eq "target"} {
            if {[$inst findITerm $pin] eq "NULL"} {
                lappend problems "line $number: $name has no pin $pin"
            }
            incr targets
        } elseif {$kind eq "spare"} {
            if {![dict exists $spare_kinds $name]} {
                lappend problems "line $number: $name is no spare"
            } elseif {[dict exists $used $name]} {
                lappend problems "line $number: $name listed twice"
            } elseif {[is_free $inst [expr {[dict get $spare_kinds $name] in {clk_flop pclk_flop}}]]} {
                lappend problems "line $number: $name is still free"
            } else {
                dict set used $name $change
            }
        } else {
            # A tie is in use once its net reaches a cell outside the spares
            set outside_loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        incr outside_loads [expr {![regexp {^spare_\d+_} [[$load getInst] getName]]}]
                    }
                }
            }
            if {![string match spare_*_tie_* $name]} {
                lappend problems "line $number: $name is no spare tie"
            } elseif {!$outside_loads} {
                lappend problems "line $number: $name feeds no cell outside the spares"
            } else {
                dict set used_ties $name $change
            }
        }
    }
    close $file

    set listed [expr {[dict size $used] + [dict size $used_ties]}]
    result [expr {[llength $problems] == 0 && $listed > 0}] used_list \
        [format "%d cells used by changes %s (spares %d, ties %d), %d target pins, from %s %s" \
            $listed [join [lsort [dict keys $changes]] " and "] [dict size $used] [dict size $used_ties] \
            $targets $::env(SPARES_USED) [join [lrange $problems 0 2] ", "]]
}

# ----------------------------------------------------------------------------
# Ties and dont_touch
# ----------------------------------------------------------------------------

set inputs 0
set tied 0
set example ""
set guarded 0
set wrongly_guarded {}
set driving {}
foreach spare $spares {
    lassign $spare inst group kind
    set flop [expr {$kind in {clk_flop pclk_flop}}]
    if {![dict exists $used [$inst getName]]} {
        foreach iterm [tie_inputs $inst $flop] {
            incr inputs
            if {[is_tied $iterm]} {
                incr tied
            } else {
                set example "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {!$flop && [output_loads $inst]} {
            lappend driving [$inst getName]
        }
    }
    if {$flop == [$inst isDoNotTouch]} {
        lappend wrongly_guarded [$inst getName]
    }
}
if {$respin} {
    result [expr {$inputs > 0 && $tied == $inputs}] inputs_tied \
        "$tied of $inputs inputs of unused spares on a tie cell $example"
    result [expr {[llength $driving] == 0}] outputs_free \
        "[llength $driving] unused logic spares drive a load [lrange $driving 0 2]"
} else {
    result [expr {$inputs > 0 && $tied == $inputs}] inputs_tied "$tied of $inputs inputs on a tie cell $example"
}
result [expr {[llength $wrongly_guarded] == 0}] dont_touch \
    "logic dont_touch, flops free: [llength $wrongly_guarded] wrong [lrange $wrongly_guarded 0 2]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every spare cell, tie cells included, by name
proc spare_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    return $cells
}

if {$respin} {
    set unplaced {}
    dict for {name inst} [spare_cells $block] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend unplaced "$name ([$inst getPlacementStatus])"
        }
    }
    result [expr {[llength $unplaced] == 0}] placed \
        "[llength $unplaced] spare cells unplaced [lrange $unplaced 0 2]"
}

# ----------------------------------------------------------------------------
# Against the base revision
# ----------------------------------------------------------------------------

# Chain neighbours of a flop, by name
proc chain_neighbours {inst} {
    set source [lindex [chain_source [[$inst findITerm SI] getNet]] end]
    set loads [lsort [chain_loads [[$inst findITerm QN] getNet]]]
    return "$source > [$inst getName] > [join $loads ,]"
}

# SPARES_BASE_DB names A0's database. Every spare cell must keep its place
# and orientation, and every spare flop its scan neighbours, matched by name.
if {[info exists ::env(SPARES_BASE_DB)]} {
    set base_database [odb::dbDatabase_create]
    odb::read_db $base_database $::env(SPARES_BASE_DB)
    set base_block [[$base_database getChip] getBlock]

    set base_places {}
    set base_neighbours {}
    dict for {name inst} [spare_cells $base_block] {
        dict set base_places $name [list {*}[$inst getLocation] [$inst getOrient]]
        if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            dict set base_neighbours $name [chain_neighbours $inst]
        }
    }
    odb::dbDatabase_destroy $base_database

    set cells [spare_cells $block]
    set moved {}
    dict for {name inst} $cells {
        if {![dict exists $base_places $name]} {
            lappend moved "$name (not in the base)"
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $base_places $name]} {
            lappend moved "$name ([dict get $base_places $name] -> [$inst getLocation] [$inst getOrient])"
        }
    }
    foreach name [dict keys $base_places] {
        if {![dict exists $cells $name]} {
            lappend moved "$name (missing)"
        }
    }
    result [expr {[dict size $base_places] > 0 && [llength $moved] == 0}] base_place \
        "[llength $moved] of [dict size $base_places] spare cells differ from the base [join [lrange $moved 0 2] ", "]"

    set restitched {}
    set compared 0
    dict for {name inst} $cells {
        if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
            continue
        }
        incr compared
        set neighbours [chain_neighbours $inst]
        if {![dict exists $base_neighbours $name]} {
            lappend restitched "$name (not a flop in the base)"
        } elseif {$neighbours ne [dict get $base_neighbours $name]} {
            lappend restitched "$name ([dict get $base_neighbours $name], now $neighbours)"
        }
    }
    result [expr {$compared > 0 && $compared == [dict size $base_neighbours] && [llength $restitched] == 0}] base_chains \
        "[llength $restitched] of $compared spare flops with other scan neighbours than in the base,\
         [dict size $base_neighbours] in the base [join [lrange $restitched 0 2] ", "]"
}

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------

# Free spares by group and kind. A spare is free while it is tied as above
# and not listed as used.
set kinds [dict keys $expected_mix]
set free_count {}
set total_count {}
foreach spare $spares {
    lassign $spare inst group kind
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    set free [expr {![dict exists $used [$inst getName]] && [is_free $inst [expr {$kind in {clk_flop pclk_flop}}]]}]
    foreach key [list "$group $kind" "total $kind" "total all"] {
        dict incr free_count $key $free
        dict incr total_count $key
    }
}
foreach group [concat [lsort -dictionary [dict keys $groups]] total] {
    foreach kind [concat $kinds all] {
        if {[dict exists $total_count "$group $kind"]} {
            puts [format "inventory  %-5s  %-9s  %4d/%d" $group $kind \
                [dict get $free_count "$group $kind"] [dict get $total_count "$group $kind"]]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

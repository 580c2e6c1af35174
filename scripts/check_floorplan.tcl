# ============================================================================
# check_floorplan.tcl
# Floorplan, pin, scan and layer targets of irp
# ============================================================================

set database build/irp/3_place.odb
if {[info exists ::env(IRP_BUILD)]} {
    set database $::env(IRP_BUILD)/3_place.odb
}
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "FAIL database $database is missing"
    puts "0 passed, 1 failed"
    exit 1
}
read_db $database

source [file join [file dirname [info script]] pending.tcl]

set block [ord::get_db_block]
set passed 0
set listed 0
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

proc box_of {object} {
    set box [$object getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

result [expr {abs($core_width - $core_height) <= 0.005 * $core_width}] outline_square \
    [format "core %.2f x %.2f um" $core_width $core_height]

set macros {}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]

set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} {
    result 0 utilization_at_synthesis "no synth_cell_area in the database"
} else {
    set synth_util [expr {([$property getValue] + $macro_area) / $core_area}]
    set figure [format "%.1f%%" [expr {100 * $synth_util}]]
    switch [judge_item own:floorplan-check:utilization_at_synthesis \
            [expr {$synth_util >= 0.505 && $synth_util <= 0.525}] utilization_at_synthesis \
            $figure "$figure (target 52%)"] {
        pass { incr passed }
        open { incr listed }
        fail { incr failed }
    }
}
puts [format "      placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc index_of {inst} {
    regexp {(\d+)\\?\][^\[\]]*$} [$inst getName] -> index
    return $index
}

set tables  {}
set buffers {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { lappend tables  [list [index_of $inst] $inst] }
        fakeregfile_128x64 { lappend buffers [list [index_of $inst] $inst] }
    }
}
set tables  [lsort -integer -index 0 $tables]
set buffers [lsort -integer -index 0 $buffers]

result [expr {[llength $buffers] == 9 && [llength $tables] >= 2 && [llength $tables] <= 4}] macro_count \
    "[llength $buffers] buffer macros, [llength $tables] table copies"

set legal 1
set detail "all fixed, inside the core, no overlap"
foreach inst $macros {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal 0
        set detail "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
        set legal 0
        set detail "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $box [box_of $other]]} {
            set legal 0
            set detail "[$inst getName] overlaps [$other getName]"
        }
    }
}
result $legal macros_legal $detail

# Table copies face east, flush against the north edge and west from the edge
set ok 1
set detail "MY, flush north, 8 um channels"
set expected_x $core_left
foreach entry $tables {
    set inst [lindex $entry 1]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$ok && [$inst getOrient] ne "MY"} {
        set ok 0
        set detail "[$inst getName] is [$inst getOrient]"
    } elseif {$ok && ($core_top - $y1 > 0.5 || abs($x0 - $expected_x) > 0.5)} {
        set ok 0
        set detail [format "%s at %.2f %.2f" [$inst getName] $x0 $y0]
    }
    set expected_x [expr {$x1 + 8.0}]
}
result $ok table_macros $detail

# Buffer macros in one row: macro 0 faces east, then back-to-back pairs
set ok 1
set detail "one row, pairs back to back, channels 8 to 10 um"
set row_y [lindex [box_of [lindex $buffers 0 1]] 1]
set previous_east {}
foreach entry $buffers {
    lassign $entry index inst
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
        set ok 0
        set detail "[$inst getName] is [$inst getOrient], expected $orient"
        continue
    }
    if {abs($y0 - $row_y) > 0.01} {
        set ok 0
        set detail "[$inst getName] is out of the row"
    }
    if {$previous_east ne {}} {
        set gap [expr {$x0 - $previous_east}]
        if {$index % 2 == 1 && ($gap < 8.0 || $gap > 10.5)} {
            set ok 0
            set detail [format "channel west of %s is %.2f um" [$inst getName] $gap]
        }
        if {$index % 2 == 0 && abs($gap) > 0.05} {
            set ok 0
            set detail [format "%s does not abut its pair (%.2f um)" [$inst getName] $gap]
        }
    }
    set previous_east $x1
}
result $ok buffer_row $detail

# About 30 um above the buffer row stays free of macros
set row_top [expr {$row_y + 33.6}]
set band [list $core_left $row_top $core_right [expr {$row_top + 28.0}]]
set ok 1
set detail "28 um above the row free of macros"
foreach inst $macros {
    if {[overlap [box_of $inst] $band]} {
        set ok 0
        set detail "[$inst getName] enters the band"
    }
}
result $ok crossing_band $detail

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell closer than 1 um to a macro
set halo 1.0
set blocked {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_of $inst]
    foreach keepout $blocked {
        if {[overlap $box $keepout]} {
            incr intruders
            set example [$inst getName]
            break
        }
    }
}
result [expr {$intruders == 0}] macro_keepout "$intruders cells inside 1 um of a macro $example"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top   [microns [$die yMax]]

proc side_of {x0 y0 x1 y1} {
    global die_right die_top
    if {$x0 <= 0.001}                { return W }
    if {$x1 >= $die_right - 0.001}   { return E }
    if {$y0 <= 0.001}                { return S }
    if {$y1 >= $die_top - 0.001}     { return N }
    return inside
}

set expected_side {
    lnk_*   W
    xb_*    E
    sa_*    E
    est_i*  N
    apb_*   S
    pclk    S
    presetn S
    clk     S
    rst_n   S
    scan_*  S
}
set wrong_side  {}
set wrong_layer {}
set unplaced    {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        lappend wrong_side "$name (no rule)"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend unplaced $name
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set at [side_of [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            if {$at ne $side} {
                lappend wrong_side "$name on $at"
            }
            set allowed [expr {$side in {W E} ? {M4 M6} : {M5 M7}}]
            if {$layer ni $allowed} {
                lappend wrong_layer "$name on $layer"
            }
            if {$name eq "clk"} {
                set clock_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
            }
        }
    }
}
result [expr {![llength $unplaced]}] pins_placed "[llength $unplaced] unplaced [lrange $unplaced 0 3]"
result [expr {![llength $wrong_side]}] pin_sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 3]"
result [expr {![llength $wrong_layer]}] pin_layers "[llength $wrong_layer] on other layers [lrange $wrong_layer 0 3]"
if {[info exists clock_x]} {
    result [expr {abs($clock_x - $die_right / 2) <= 1.0}] clock_pin_centre [format "clk at x %.2f of %.2f" $clock_x $die_right]
} else {
    result 0 clock_pin_centre "clk has no pin shape"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The net that drives a net through buffers only
proc source_of {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set plain_flops 0
set scan_flops  0
set enable_ok   0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Q} $name]} {
        incr plain_flops
    } elseif {[regexp {^SDF[HL]} $name]} {
        incr scan_flops
        if {[source_of [[$inst findITerm SE] getNet]] eq $scan_enable} {
            incr enable_ok
        }
    }
}
result [expr {$plain_flops == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, $plain_flops plain flops"
result [expr {$enable_ok == $scan_flops}] scan_enable "$enable_ok of $scan_flops SE pins reach scan_en"

# Until stitching, every scan input takes its own flop's output
set stitched 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
        if {[source_of [[$inst findITerm SI] getNet]] ne [source_of [[$inst findITerm QN] getNet]]} {
            incr stitched
        }
    }
}
puts "      scan chains: $stitched scan inputs stitched, chains not judged until stitching"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's own settings must keep signals on M2 to M7
set ok 1
set detail "signals M2-M7 in every stage"
foreach script [glob flow/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+M\d+-(M\d+)} $text] {
        if {$top ni {M2 M3 M4 M5 M6 M7}} {
            set ok 0
            set detail "$script routes signals up to $top"
        }
    }
}
result $ok routing_settings $detail

# Supply straps above M7 belong to VDD and VSS only, and no signal wire is there
set high_signal 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
                incr high_signal
                break
            }
        }
    }
}
result [expr {$high_signal == 0}] signal_layers "$high_signal signal nets on M8 or M9"

set grid_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[dict exists $grid_layers M8] && [dict exists $grid_layers M9]}] supply_grid \
    "supply layers [lsort [dict keys $grid_layers]]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $listed open as listed in signoff/pending, $failed failed"
exit [expr {$failed ? 1 : 0}]

# ============================================================================
# bump_sources.tcl
# Supply source points under the bump pads
# ============================================================================

# A pad feeds every M9 strap of its rail that it overlaps, at points 4 um
# apart along the strap. The lines written go under [power] in
# signoff/irp.toml.

source flow/bumps.tcl

set database [expr {[info exists ::env(BUMP_DB)] ? $::env(BUMP_DB) : "$::env(IRP_BUILD)/2_floorplan.odb"}]
read_db $database
set block [ord::get_db_block]

set step       4.0
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

proc m9_straps {block net_name} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    if {![llength $straps]} {
        error "$net_name has no M9 strap"
    }
    return $straps
}

# ----------------------------------------------------------------------------
# Bumps and source points
# ----------------------------------------------------------------------------

set lines {}
set unfed {}
foreach {net_name offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set straps [m9_straps $block $net_name]
    set points {}
    set bumps 0
    foreach bump_x [bump_positions $die_width $offset] {
        foreach bump_y [bump_positions $die_height $offset] {
            incr bumps
            set pad_left   [expr {$bump_x - $bump_pad / 2}]
            set pad_right  [expr {$bump_x + $bump_pad / 2}]
            set pad_bottom [expr {$bump_y - $bump_pad / 2}]
            set pad_top    [expr {$bump_y + $bump_pad / 2}]
            set fed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set left   [expr {max($x0, $pad_left)}]
                set right  [expr {min($x1, $pad_right)}]
                set bottom [expr {max($y0, $pad_bottom)}]
                set top    [expr {min($y1, $pad_top)}]
                if {$left >= $right || $bottom >= $top} {
                    continue
                }
                set x [expr {($left + $right) / 2}]
                for {set y $bottom} {$y <= $top + 1e-6} {set y [expr {$y + $step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
                set fed 1
            }
            if {!$fed} {
                lappend unfed [format "%s bump at %.2f %.2f covers no M9 strap of its rail" $net_name $bump_x $bump_y]
            }
        }
    }
    if {![llength $points]} {
        error "no $net_name bump pad covers an M9 strap"
    }
    lappend lines "# $net_name: $bumps bumps, [llength $points] points"
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}

# Written to a file, because long console output came back garbled
file mkdir $::env(IRP_BUILD)/reports
set output $::env(IRP_BUILD)/reports/bump_sources.toml
set file [open $output w]
foreach line $unfed {
    puts $file "# $line"
}
puts $file [join $lines \n]
close $file
puts "Source points written to $output"
foreach line $unfed {
    puts "WARNING $line"
}

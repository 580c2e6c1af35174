# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

read_db $build/5_route.odb
set ::clock_tree_built 1
load_fast_corner
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# The stored global route registers callbacks that crash on the first
# resize unless an incremental route is open (GRT addDirtyNet). New nets
# are estimated from placement, and the rest read the extracted SPEF.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
# The SDC is read once the parasitics are in place. Its port budgets take
# their reference register's clock arrival as it stands when they are set,
# and keep it: in run 12, with the SDC read before the SPEF, the ECO read FF
# hold on the est_i paths at +4.9 ps, where sign-off and a session that read
# the SDC after the SPEF both read -7.1 ps.
read_constraints constraints/irp_func.sdc

proc slack_line {label} {
    return [format "%-8s setup %7.1f ps  tns %10.1f ps  hold ss %6.1f ps  hold ff %6.1f ps" $label \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
set before [slack_line before]
puts $before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's place, master and pin nets, to find the nets that the repair
# touches. A pin swap or a hold buffer put in front of a cell changes only the
# nets of its pins.
proc cell_state {inst} {
    set state [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $state
}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [cell_state $inst]
}

# Setup repair swaps Vt, resizes and swaps pins only. Buffering on the
# routed database stops on the stored global route, which no longer reaches
# every pin (RSZ-0074). In run 12, with sizing and pin swaps alone, setup
# stopped at -7.8 ps on paths from a table copy's read data whose cells
# were partly LVT; an SLVT twin has the LVT cell's footprint.
repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap"

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalization. On run 12's routed
# database, with every cell free, legalization moved 1,273 cells beside 287
# hold buffers and 11 resized cells (up to 19.4 um), 4,446 nets lost their
# wires, and the incremental global route ran for over an hour. The other
# cells are locked around it and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $placed $name] 3] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changed cells lose the wires of all their nets, so that the router joins
# them afresh. The supplies are special nets and keep theirs.
set touched {}
set changed_cells 0
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    set box [$inst getBBox]
    dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Cells within 1 um on the same row lose the wires of their nets as well, so
# that the pins next to a moved or new cell are joined afresh.
set margin [ord::microns_to_dbu 1.0]
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $changed_boxes [$box yMin]] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach span [dict get $changed_boxes [$box yMin]] {
        lassign $span left right
        if {[$box xMax] >= $left - $margin && [$box xMin] <= $right + $margin} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $touched
puts "ECO: $changed_cells cells changed, $neighbours beside them, [dict size $touched] nets to route again"

# Nothing to route: the routed database and its SPEF pass on unchanged
if {$changed_cells == 0} {
    write_db $build/5_eco.odb
    file copy -force $build/5_route.spef $build/5_eco.spef
    set summary [open $reports/5_eco_summary.txt w]
    puts $summary $before
    puts $summary "changed_cells     0"
    puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
    close $summary
    puts [exec cat $reports/5_eco_summary.txt]
    exit
}

set congestion $reports/5_eco_congestion.rpt
file delete $congestion
# Run 14 stopped here with GRT-0116 (global routing finished with
# congestion), and the router's own message was lost in the redirected
# output. The route may now end congested: its overflow is printed and kept
# in the summary, and detailed route runs on it, whose markers decide.
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -allow_congestion -congestion_report_file $congestion -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
    error "the incremental global route failed: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no final congestion report from the incremental global route"
}
if {$overflow > 0} {
    puts "ECO: the incremental global route leaves an overflow of $overflow, see $congestion"
}
global_connect

# ----------------------------------------------------------------------------
# Wire ends on router window edges
# ----------------------------------------------------------------------------

# The router reads every stored wire again in windows of 7 x 7 gcells, at
# offset 0 in its first pass and -2 in its second, and at other offsets in
# its later passes, so every offset is scanned. A stored wire that ends on
# a window edge inside a pin with no access point in the window on that side
# stops it with DRT-1231, whatever the ECO changed. In run 11 these were SE,
# SI and D pins of SDFHx1, whose M2 shape crosses an edge by 5 to 11 nm. Such
# nets lose their wires and are routed afresh from their guides.
set grid [$block getGCellGrid]
set grid_x [lindex [$grid getGridX] 0]
set grid_y [lindex [$grid getGridY] 0]
set gcell [expr {[lindex [$grid getGridX] 1] - $grid_x}]
set window [expr {7 * $gcell}]

# Windows of one pass that hold a coordinate, two where it lies on an edge
proc window_spans {coordinate origin offset} {
    set low [expr {$coordinate - ($coordinate - $origin - $offset * $::gcell) % $::window}]
    set spans [list [list $low [expr {$low + $::window}]]]
    if {$low == $coordinate} {
        lappend spans [list [expr {$low - $::window}] $low]
    }
    return $spans
}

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
destroy_wires $edge_nets
puts "ECO: [dict size $edge_nets] nets end on a router window edge without access and lose their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $reports/5_eco_drc.rpt
file delete $drc_report

# Two passes left 12 markers on run 11, two of them M2 shorts, so the
# router goes on until its markers are cleared or iteration 6
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 6

if {![file exists $drc_report]} {
    error "detailed_route wrote no $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
set antennas [check_antennas -report_file $reports/5_eco_antennas.rpt]

write_db $build/5_eco.odb

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef
set after [slack_line after]

set summary [open $reports/5_eco_summary.txt w]
puts $summary $before
puts $summary $after
puts $summary "changed_cells     $changed_cells"
puts $summary "groute_overflow   $overflow"
puts $summary "rerouted_nets     [expr {[dict size $touched] + [dict size $edge_nets]}]"
puts $summary "drc_violations    $violations"
puts $summary "antennas          $antennas"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/5_eco_summary.txt]

if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO"
}

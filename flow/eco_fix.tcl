# ============================================================================
# eco_fix.tcl
# Last setup, slew and router markers on the routed and extracted database
# ============================================================================

# The ECO stage repairs on wires that are partly estimated, and its last
# misses show only once its database is extracted. In run 16, sign-off
# read, on the ECO's database:
#   setup -1.5 ps at SS on pick_meta[250] and -0.8 ps on pick_meta[337],
#     from table copy 1; every data cell on both paths is already SLVT,
#     the capture registers are LVT, and both have about 60 ps of setup
#     slack on their own outputs and 45 ps of hold slack on their inputs;
#   slew 327.1 ps against 320 ps at hold23367/Y, an LVT HB4xp67 at the end
#     of a hold chain into the write data of buffer macro 0, whose path
#     has 106 ps of hold slack at FF;
#   one router marker, M6 spacing between net19032 and a VDD strap.
# This stage reads the extracted wires and mends such misses without
# moving or adding a cell: a cell is swapped for its SLVT twin, whose
# footprint and pins are the same, so its site and wires stay; a swap
# stands only where hold at FF keeps its floor on every path through the
# cell, in both modes. The nets that the router's markers name then lose
# their wires and are routed again, and the result is extracted.

source flow/setup.tcl
source flow/route_markers.tcl
source flow/window_edges.tcl

set start [clock seconds]

read_db $build/5_eco.odb
set ::clock_tree_built 1
load_fast_corner
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# A resize needs an open incremental route (see eco.tcl), and the SDC is
# read after the SPEF, as there.
global_route -start_incremental
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef
read_constraints constraints/irp_func.sdc

# Targets, in ps. The setup target leaves the 0.7 ps by which sign-off
# read hold worse than this session in run 16, and as much for setup.
set setup_target 3.0
set hold_floor   5.0
set slew_target  300.0

proc slack_line {label} {
    return [format "%-8s setup %7.1f ps  tns %10.1f ps  hold ss %6.1f ps  hold ff %6.1f ps" $label \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
set before [slack_line before]
puts $before

# The database escapes the brackets in instance names; the timer does not
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc slack_or_inf {pin property} {
    set slack [get_property $pin $property]
    return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
}

# Worst hold slack at FF through the cell's outputs, with scan_en free so
# that shift paths count as well
proc hold_through {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [slack_or_inf $pin slack_min])}]
    }
    return $worst
}

proc max_slew {pin} {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# Slew as a measure that a swap must raise
proc slew_measure {name} {
    return [expr {-[max_slew [get_pins $name]]}]
}

# Both corners' libraries are read, so a name matches a cell in each: the
# slow one, read first, is the one to swap to.
proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

# The SLVT twin of an LVT cell, or nothing
proc slvt_twin {cell} {
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Swaps the cell for its SLVT twin and keeps the swap only if the measure
# improves by 0.1 ps or more, hold through the cell stays at the floor (or
# where it was, if lower), and the worst hold at FF of the whole design does
# not fall under the floor or its value before. Returns 1 if kept. The
# swaps are judged with scan_en free, so that hold counts shift paths too;
# setup at a D pin is the same in both cases.
set swapped {}
proc try_swap {name measure} {
    global hold_floor swapped
    set cell [get_cells $name]
    set twin [slvt_twin $cell]
    if {$twin eq ""} {
        return 0
    }
    set original [get_property $cell ref_name]
    set hold_before [hold_through $cell]
    set design_before [worst_slack -min -scene fast]
    set value_before [uplevel #0 $measure]

    replace_cell $cell [lib_cell $twin]

    set value_after [uplevel #0 $measure]
    set hold_after [hold_through $cell]
    set design_after [worst_slack -min -scene fast]
    set keep [expr {$value_after >= $value_before + 0.1
        && $hold_after >= min($hold_floor, $hold_before)
        && $design_after >= min($hold_floor, $design_before)}]
    puts [format "ECO fix: %s %s -> %s: %.1f -> %.1f, hold through %.1f -> %.1f ps, design hold %.1f -> %.1f ps: %s" \
        $name $original $twin $value_before $value_after $hold_before $hold_after \
        $design_before $design_after [expr {$keep ? "kept" : "undone"}]]
    if {!$keep} {
        replace_cell [get_cells $name] [lib_cell $original]
        return 0
    }
    dict set swapped $name $twin
    return 1
}

unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# For each endpoint under the target, the capture register is tried first,
# since an SLVT register needs less setup time and launches earlier on its
# own paths; then the LVT cells of the path, slowest first.
set setup_swaps 0
foreach round {1 2 3} {
    set work {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $setup_target] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set cells [list [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
        set stages {}
        set previous 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $previous}] \
                    [get_full_name [get_cells -of_objects $pin]]]
            }
            set previous $arrival
        }
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lappend cells [lindex $stage 1]
        }
        lappend work $endpoint $cells
    }
    # The path objects are freed by a swap, so they are read out first
    set round_swaps 0
    foreach {endpoint cells} $work {
        foreach name $cells {
            if {[slack_or_inf [get_pins $endpoint] slack_max] >= $setup_target} {
                break
            }
            if {[dict exists $swapped $name]} {
                continue
            }
            incr round_swaps [try_swap $name [list slack_or_inf [get_pins $endpoint] slack_max]]
        }
    }
    puts [format "ECO fix: setup round %d, %d endpoints under %.1f ps, %d cells swapped" \
        $round [expr {[llength $work] / 2}] $setup_target $round_swaps]
    incr setup_swaps $round_swaps
    if {!$round_swaps} {
        break
    }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

proc slew_violators {target} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[max_slew $pin] > $target} {
            lappend pins $pin
        }
    }
    return $pins
}

set slew_swaps 0
set slew_pins [slew_violators $slew_target]
foreach pin $slew_pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $swapped $name]} {
        continue
    }
    incr slew_swaps [try_swap $name [list slew_measure [get_full_name $pin]]]
}
set slew_left {}
foreach pin [slew_violators $slew_target] {
    lappend slew_left [format "%s %.1f ps" [get_full_name $pin] [max_slew $pin]]
}
puts [format "ECO fix: %d pins over %.0f ps, %d drivers swapped, %d pins left" \
    [llength $slew_pins] $slew_target $slew_swaps [llength $slew_left]]
foreach line [lrange $slew_left 0 9] {
    puts "ECO fix: still over: $line"
}
# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

# A path under the hold floor at FF is slowed in place. Each data cell of the
# path, largest setup slack first, may become a cell of the same function
# with a weaker drive, a hold buffer in place of a buffer, or its LVT twin,
# no wider than itself, so its site stays. A change stands only where hold
# at the endpoint improves by 0.1 ps or more, setup at SS keeps the setup
# target (or its value before, if lower) and the cell's output slew stays
# within the slew target. Run 19's ECO left one such
# path, -7.8 ps into the write data of buffer macro 3, with every cell LVT.
proc master_family {master} {
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|SL)$} $master -> base drive vt]} {
        return {}
    }
    set bases [list $base]
    if {$base in {BUF HB1 HB2 HB3 HB4}} {
        set bases {BUF HB1 HB2 HB3 HB4}
    }
    set width [[[ord::get_db] findMaster $master] getWidth]
    set family {}
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            set name [$candidate getName]
            if {$name eq $master || [$candidate getWidth] > $width} {
                continue
            }
            if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> other_base other_drive other_vt]} {
                continue
            }
            if {$other_base ni $bases || ($other_vt ne "L" && $other_vt ne $vt)} {
                continue
            }
            set banned 0
            foreach pattern $::dont_use {
                if {[string match $pattern $name]} {
                    set banned 1
                }
            }
            if {!$banned} {
                lappend family $name
            }
        }
    }
    return $family
}

proc pin_names {cell} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
        lappend names [get_property $pin lib_pin_name]
    }
    return [lsort $names]
}

proc try_slower {name endpoint} {
    global setup_target swapped
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    set pins [pin_names $cell]
    set best ""
    set best_hold [slack_or_inf [get_pins $endpoint] slack_min]
    set hold_before $best_hold
    set setup_before [worst_slack -max -scene slow]
    foreach candidate [master_family $original] {
        replace_cell $cell [lib_cell $candidate]
        set cell [get_cells $name]
        if {[pin_names $cell] eq $pins} {
            set hold [slack_or_inf [get_pins $endpoint] slack_min]
            set setup [worst_slack -max -scene slow]
            set slew 0.0
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set slew [expr {max($slew, [max_slew $pin])}]
            }
            if {$hold >= $best_hold + 0.1 && $setup >= min($setup_target, $setup_before) && $slew <= $::slew_target} {
                set best $candidate
                set best_hold $hold
            }
        }
        replace_cell $cell [lib_cell $original]
        set cell [get_cells $name]
    }
    if {$best eq ""} {
        return 0
    }
    replace_cell $cell [lib_cell $best]
    puts [format "ECO fix: %s %s -> %s: hold at %s %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
        $name $original $best $endpoint $hold_before $best_hold $setup_before [worst_slack -max -scene slow]]
    dict set swapped $name $best
    return 1
}

set hold_swaps 0

# The stage pins are read out of the path ends before any slack query,
# which can update timing and leave the path ends stale
set hold_paths {}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_floor] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set outputs {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "output" && ![regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]} {
            lappend outputs $pin [get_full_name $cell]
        }
    }
    lappend hold_paths $endpoint $outputs
}
set work {}
foreach {endpoint outputs} $hold_paths {
    set stages {}
    foreach {pin name} $outputs {
        lappend stages [list [slack_or_inf $pin slack_max] $name]
    }
    set cells {}
    foreach stage [lsort -real -decreasing -index 0 $stages] {
        lappend cells [lindex $stage 1]
    }
    lappend work $endpoint $cells
}
foreach {endpoint cells} $work {
    foreach name $cells {
        if {[slack_or_inf [get_pins $endpoint] slack_min] >= $hold_floor} {
            break
        }
        if {![dict exists $swapped $name]} {
            incr hold_swaps [try_slower $name $endpoint]
        }
    }
}
puts [format "ECO fix: %d hold endpoints under %.1f ps at FF, %d cells slowed, worst hold at FF %.1f ps" \
    [expr {[llength $work] / 2}] $hold_floor $hold_swaps [worst_slack -min -scene fast]]

# A path that no cell can slow (a scan link from one flop's output straight
# into the next flop's scan input, or a port path whose cells are already
# the weakest of their width) gets a delay cell in front of its endpoint
# pin, beside the endpoint's cell. In run 27 the skew buffers of the ECO
# stage left two such scan links at -6.8 and -1.9 ps at FF. A delay cell stands only where the
# endpoint's hold improves, setup at SS keeps the setup target (or its
# value before, if lower) and the endpoint's own setup slack stays over the
# setup target; the cells are then legalized with every other
# cell locked, and their new nets are routed in the rounds below.
set delay_cells {}
set delay_endpoints {}
foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 50 \
        -endpoint_path_count 1 -slack_max 0.0] {
    lappend delay_endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $delay_endpoints {
    set pin [get_pins $endpoint]
    set hold_before [slack_or_inf $pin slack_min]
    if {$hold_before >= 0.0} {
        continue
    }
    set setup_before [worst_slack -max -scene slow]
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    lassign [[db_inst $cell_name] getLocation] x y
    set index [llength $delay_cells]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name fix_hold_$index -net_name fix_hold_net_$index
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    # remove_buffers with a name it does not match strips every buffer
    if {![string match fix_hold_* $name]} {
        error "insert_buffer put no delay cell before $endpoint (its driver is $name)"
    }
    set hold [slack_or_inf $pin slack_min]
    set setup [worst_slack -max -scene slow]
    set endpoint_setup [slack_or_inf $pin slack_max]
    if {$hold < $hold_before + 0.1 || $setup < min($setup_target, $setup_before) || $endpoint_setup < $setup_target} {
        remove_buffers $name
        puts [format "ECO fix: no delay cell at %s (hold %.1f ps, setup %.1f ps)" $endpoint $hold $setup]
        continue
    }
    lappend delay_cells $name
    puts [format "ECO fix: %s before %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
        $name $endpoint $hold_before $hold $setup_before $setup]
}
if {[llength $delay_cells]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $delay_cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts [format "ECO fix: %d delay cells before hold endpoints, worst hold at FF %.1f ps" \
    [llength $delay_cells] [worst_slack -min -scene fast]]

set_case_analysis 0 [get_ports scan_en]
set swapped_line [slack_line swapped]
puts $swapped_line

# A trial ends here, before any wire is changed
if {[info exists ::env(ECO_TRIAL)]} {
    exit
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# The ECO's markers name the nets to route again. A swapped cell can leave
# the nets on its pins without wires (run 19), so a round also runs while
# any net is unrouted. Each round routes the nets whose wires were taken, reads the
# markers, and takes the wires of the nets that they name, three rounds at
# most. The router goes on to iteration 30 while markers remain; a late
# iteration works only on the tiles with markers. In run 17's first attempt
# the router stopped at iteration 6 with 1 marker (317, 32, 17, 11, 1, 1
# and 1 after iterations 0 to 6). A second attempt closed the strap gaps
# beside the marker with routing obstructions, and left 20 markers: signal
# wires of 14 other nets ran legally in those gaps.
set eco_markers [marker_count $reports/5_eco_drc.rpt]
set nets [marker_nets $block $reports/5_eco_drc.rpt]
puts "ECO fix: the ECO left $eco_markers markers on [dict size $nets] signal nets: [dict keys $nets]"

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set congestion $reports/5_fix_congestion.rpt
file delete $congestion
utl::redirectStringBegin
set failed [catch {global_route -end_incremental -congestion_report_file $congestion -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
    error "the incremental global route failed: $message"
}

set drc_report $reports/5_fix_drc.rpt
set markers $eco_markers
set rerouted 0
set rounds 0
while {([dict size $nets] || ![design_is_routed]) && $rounds < 3} {
    incr rounds
    destroy_wires $nets
    incr rerouted [dict size $nets]
    set edge_nets [window_edge_nets $block]
    destroy_wires $edge_nets
    puts "ECO fix: round $rounds routes [dict size $nets] marker nets and [dict size $edge_nets] nets on window edges"
    file delete $drc_report
    route_attempts [list -output_drc $drc_report -verbose 1 -droute_end_iter 30]
    set markers [marker_count $drc_report]
    file copy -force $drc_report $reports/5_fix_drc_round$rounds.rpt
    puts "ECO fix: round $rounds leaves $markers markers"
    if {!$markers} {
        break
    }
    set nets [marker_nets $block $drc_report]
}

if {![design_is_routed]} {
    error "the design has unrouted nets after the fix"
}
set antennas [check_antennas -report_file $reports/5_fix_antennas.rpt]

# Written before extraction, which drops the router's patches
write_db $build/5_fix.odb

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

if {$rounds} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_fix.spef
} else {
    file copy -force $build/5_eco.spef $build/5_fix.spef
}
read_spef -corner slow $build/5_fix.spef
read_spef -corner fast $build/5_fix.spef
set after [slack_line after]
unset_case_analysis [get_ports scan_en]
set shift_hold [format "shift    hold ss %6.1f ps  hold ff %6.1f ps" \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
set_case_analysis 0 [get_ports scan_en]

set summary [open $reports/5_fix_summary.txt w]
puts $summary $before
puts $summary $swapped_line
puts $summary $after
puts $summary $shift_hold
puts $summary "setup_swaps       $setup_swaps"
puts $summary "slew_swaps        $slew_swaps ([llength $slew_left] pins over $slew_target ps left)"
puts $summary "hold_swaps        $hold_swaps"
foreach {name twin} $swapped {
    puts $summary "swapped           $name $twin"
}
puts $summary "eco_markers       $eco_markers"
puts $summary "route_rounds      $rounds ($attempts detailed routes)"
puts $summary "rerouted_nets     $rerouted"
puts $summary "drc_violations    $markers"
puts $summary "antennas          $antennas"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/5_fix_summary.txt]

if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the fix"
}

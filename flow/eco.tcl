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
# resize unless an incremental route is open (GRT addDirtyNet). Every net
# reads the extracted SPEF. The clock changes below are judged on it alone:
# once parasitics are estimated, each net of a swapped cell is estimated
# again from placement, and a Vt swap on a clock buffer then read later,
# not earlier.
global_route -start_incremental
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

# Each cell's place, master and pin nets, to find the nets that the repair
# touches. A pin swap or a hold buffer put in front of a cell changes only the
# nets of its pins.
# A cell and its twin in another Vt have the same footprint and pins
# (their LEF differs only in the implant layers), so a Vt swap keeps the
# cell's site and wires, and counts as no change here.
proc footprint {inst} {
    return [regsub {_75t_(L|SL|R)$} [[$inst getMaster] getName] {_75t}]
}
# Both corners' libraries are read, so a name matches a cell in each: the
# slow one, read first, is the one to swap to.
proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}
proc cell_state {inst} {
    set state [list {*}[$inst getLocation] [$inst getOrient] [footprint $inst]]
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

# ----------------------------------------------------------------------------
# Clock slew on leaf nets
# ----------------------------------------------------------------------------

# In run 14 eleven registers on one leaf net (a BUFx8 at x 25 um, with two
# spare flops beside it and nine registers 20 um east, in front of the
# table macros) saw 105.8 ps of clock slew at TT against 60 ps: the router
# took the net 137 um round, 45 um of it on M2 and M3, and the slew grew
# from 44.3 ps at the buffer to 113.5 ps at the registers (SS). A slew that
# the driver sets is judged at TT, where this stage has no library; a slew
# that the wire adds is there at every corner. So on leaf nets (every load
# a register or macro clock pin), sinks whose slew at SS exceeds the
# driver's by more than 40 ps get a buffer of their own at their centre.
set clock_wire_slew 40.0
set clock_splits 0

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

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set driver_slew [max_slew $driver]
    set leaf 1
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set ref [get_property [get_cells -of_objects $load] ref_name]
        if {![regexp {^(SDF|DFF|fakeram|fakeregfile)} $ref]} {
            set leaf 0
            break
        }
        if {[max_slew $load] - $driver_slew > $clock_wire_slew} {
            lappend far $load
            lassign [[db_inst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {!$leaf || [llength $far] < 2} {
        continue
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
    set first [get_full_name [get_cells -of_objects [lindex $far 0]]]
    set first_pin [get_property [lindex $far 0] lib_pin_name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -load_pins $far \
        -location [list $x $y] -buffer_name eco_clkbuf_$clock_splits -net_name eco_clknet_$clock_splits
    set new_net [[[db_inst $first] findITerm $first_pin] getNet]
    if {[$new_net getName] eq [$net getName]} {
        error "insert_buffer left $first on [$net getName]"
    }
    $new_net setSigType CLOCK
    puts [format "ECO: %s split, %d sinks up to %.1f ps over its driver's %.1f ps go to %s at (%.1f, %.1f) um" \
        [$net getName] [llength $far] [expr {[max_slew [lindex $far 0]] - $driver_slew}] $driver_slew \
        [$new_net getName] $x $y]
    incr clock_splits
}

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# In run 14 the latest port registers were clocked 370.0 ps after the clk
# pin at SS, against the limit of 350 ps, and the input registers behind
# est_i some 80 ps after the mean arrival that the port budgets start from,
# which is also why their hold needs delay cells. While a sink is later
# than the target, the lowest LVT buffer or clock gate on its clock path
# becomes its SLVT twin, which has the same footprint and pins: it keeps its
# site and its wires. Only sinks get earlier, so the port skew around the mean shrinks.
set insertion_target 345.0
set clock_sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set pin_names {clk rclk wclk}
    } elseif {[string match *DFF* $master_name] || [string match SDF* $master_name]} {
        set pin_names {CLK}
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $pin_names && [$iterm getNet] ne "NULL"} {
            lappend clock_sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

proc late_sinks {target} {
    set late {}
    foreach pin $::clock_sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $target} {
            lappend late [list $arrival $pin]
        }
    }
    return [lsort -real -decreasing -index 0 $late]
}

# The clock buffers and clock gates from the sink up to the clk port,
# lowest first
proc clock_buffers {pin} {
    set buffers {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL)$} $ref]} {
            set pin [get_pins [get_full_name $cell]/A]
        } elseif {[regexp {^ICGx[0-9]+_ASAP7_75t_(L|SL)$} $ref]} {
            set pin [get_pins [get_full_name $cell]/CLK]
        } else {
            break
        }
        lappend buffers $cell
    }
    return $buffers
}

set late [late_sinks $insertion_target]
set insertion_before [expr {[llength $late] ? [lindex $late 0 0] : 0.0}]
puts [format "ECO: %d clock sinks later than %.1f ps at SS, the latest at %.1f ps" \
    [llength $late] $insertion_target $insertion_before]
set clock_swaps 0
while {[llength $late] && $clock_swaps < 200} {
    set swapped 0
    foreach buffer [clock_buffers [lindex $late 0 1]] {
        set name [get_property $buffer ref_name]
        if {[string match *_75t_L $name]} {
            replace_cell $buffer [lib_cell [string range $name 0 end-1]SL]
            incr clock_swaps
            set swapped 1
            break
        }
    }
    if {!$swapped} {
        puts "ECO: no LVT buffer or gate left on the clock path of [get_full_name [lindex $late 0 1]]"
        break
    }
    set late [late_sinks $insertion_target]
}
set insertion_after [expr {[llength $late] ? [lindex $late 0 0] : 0.0}]
puts [format "ECO: %d clock buffers made SLVT, %d sinks still later than %.1f ps" \
    $clock_swaps [llength $late] $insertion_target]

# Paths from the table macros' read data set the worst setup slack before
# the ECO (run 14: table copy 1 clocked about 100 ps after the list
# registers that capture its data). For each macro that starts a failing
# setup path, the lowest LVT buffer on its clock path becomes SLVT, and
# stays so only where the total negative slack improves and the worst slack
# does not fall. The macro's input
# pins then see their clock earlier, which costs hold there; their paths
# have some 600 ps of setup slack, and the hold repair below pays it.
set macro_clock_swaps 0
set macros {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set start_pin [get_property $path startpoint]
    set start_cell [get_cells -of_objects $start_pin]
    if {[regexp {^(fakeram|fakeregfile)} [get_property $start_cell ref_name]]
            && ![dict exists $macros [get_full_name $start_cell]]} {
        dict set macros [get_full_name $start_cell] $start_pin
    }
}
dict for {macro clock_pin} $macros {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set swapped ""
    foreach buffer [clock_buffers $clock_pin] {
        set name [get_property $buffer ref_name]
        if {[string match *_75t_L $name]} {
            replace_cell $buffer [lib_cell [string range $name 0 end-1]SL]
            set swapped $buffer
            break
        }
    }
    if {$swapped eq ""} {
        continue
    }
    if {[worst_slack -max] < $wns - 0.5 || [total_negative_slack -max] <= $tns} {
        set name [get_property $swapped ref_name]
        replace_cell $swapped [lib_cell [string range $name 0 end-2]L]
        puts "ECO: [get_full_name $swapped] as SLVT does not improve setup, kept LVT"
        continue
    }
    incr macro_clock_swaps
    puts [format "ECO: %s made SLVT for %s, setup %.1f ps to %.1f ps, tns %.1f to %.1f ps" \
        [get_full_name $swapped] $macro $wns [worst_slack -max] $tns [total_negative_slack -max]]
}

# New nets are estimated from placement, and the rest read the SPEF again.
# A split leaf net keeps its extracted wire to the sinks that left it, which
# overstates its load. The port budgets keep the reference arrival read
# before the clock changes, which moved the mean clock arrival by under 1 ps.
estimate_parasitics -placement
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
puts [slack_line clock]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


# Setup repair swaps Vt, resizes and swaps pins only. Buffering on the
# routed database stops on the stored global route, which no longer reaches
# every pin (RSZ-0074). In run 12, with sizing and pin swaps alone, setup
# stopped at -7.8 ps on paths from a table copy's read data whose cells
# were partly LVT; an SLVT twin has the LVT cell's footprint.
repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap"

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# Hold repair in place. In run 14, 255 of the 495 endpoints under the hold
# target at FF were est_q registers behind est_i, 163 were ir_flit
# registers, and 24 were table macro pins. The port registers are clocked
# later than the mean arrival that the port budgets start from, and their
# hold cells stand in front of the table macros and the west pins, where
# the rows are full: the 72 buffers that repair_timing added there were
# legalized up to 21.9 um away, and their wires detoured. A buffer on such a
# path now becomes the delay cell of the same or a smaller width (BUFx2 and
# HB2xp67 are both 0.270 um wide), so it keeps its site and needs no
# legalization. A swap stands only where the endpoint's hold improves, the
# cell keeps 20 ps of setup slack, and its loads see at most 150 ps of slew.
set hold_target 5.0
set delay_cells {}
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_L]
    lappend delay_cells [list ${name}_ASAP7_75t_L [$master getWidth]]
}

proc pin_slack_min {pin} {
    set slack [get_property $pin slack_min]
    return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

proc swap_fits {inst_name endpoint} {
    set out [get_pins $inst_name/Y]
    set setup [get_property $out slack_max]
    if {$setup ne "INF" && $setup < 20.0} {
        return 0
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $load $property]
            if {$slew ne "" && $slew > 150.0} {
                return 0
            }
        }
    }
    return 1
}

set hold_swaps 0
set hold_rounds 0
set in_place_cells {}
foreach round {1 2 3} {
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $hold_target]
    if {![llength $paths]} {
        break
    }
    incr hold_rounds
    set round_swaps 0
    # The paths are read out before any swap: a swap frees the timer's
    # path objects, and reading one afterwards crashed the timer.
    set work {}
    foreach path $paths {
        set buffers {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUFx[0-9]+f?|HB[1-4]xp67)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
                set buffers [linsert $buffers 0 [get_full_name $cell]]
            }
        }
        lappend work [list [get_property $path endpoint] $buffers]
    }
    unset paths
    foreach item $work {
        lassign $item endpoint buffers
        if {[pin_slack_min $endpoint] >= $hold_target} {
            continue
        }
        foreach inst_name $buffers {
            if {[pin_slack_min $endpoint] >= $hold_target} {
                break
            }
            set inst [db_inst $inst_name]
            set original [[$inst getMaster] getName]
            set width [[$inst getMaster] getWidth]
            set best $original
            set best_slack [pin_slack_min $endpoint]
            foreach candidate $delay_cells {
                lassign $candidate name candidate_width
                if {$name eq $original || $candidate_width > $width} {
                    continue
                }
                replace_cell [get_cells $inst_name] [lib_cell $name]
                set slack [pin_slack_min $endpoint]
                if {$slack > $best_slack + 0.5 && [swap_fits $inst_name $endpoint]} {
                    set best $name
                    set best_slack $slack
                    if {$slack >= $hold_target} {
                        break
                    }
                }
            }
            if {[[$inst getMaster] getName] ne $best} {
                replace_cell [get_cells $inst_name] [lib_cell $best]
            }
            if {$best ne $original} {
                incr round_swaps
                dict set in_place_cells $inst_name 1
            }
        }
    }
    incr hold_swaps $round_swaps
    puts [format "ECO: hold round %d, %d paths under %.1f ps, %d buffers made delay cells in place" \
        $round [llength $work] $hold_target $round_swaps]
    if {$round_swaps == 0} {
        break
    }
}
set_case_analysis 0 [get_ports scan_en]
set in_place [slack_line in_place]
puts $in_place
unset_case_analysis [get_ports scan_en]

repair_timing -hold -hold_margin $hold_target
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move in legalization. On run 12's routed
# database, with every cell free, legalization moved 1,273 cells beside 287
# hold buffers and 11 resized cells (up to 19.4 um), 4,446 nets lost their
# wires, and the incremental global route ran for over an hour. The other
# cells are locked around it and placed again after it. A buffer made a
# delay cell in place keeps its origin and at most its width, so it is
# locked too: in a trial on run 14's database, left free, such cells gave
# their sites to new hold buffers and moved up to 15 um. In run 14 the
# placer found no free site near the table macros' pins for some of 72
# hold buffers and put them up to 21.9 um away; hence the repair in place
# above, which takes the input buffers behind est_i and lnk_flit_i.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "PLACED"
            && ([lindex [dict get $placed $name] 3] eq [footprint $inst]
                || [dict exists $in_place_cells $name])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set free_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set free_before [$inst getName] [$inst getLocation]
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# How far legalization took the new and resized cells
set worst_move 0.0
set far_cells 0
dict for {name origin} $free_before {
    lassign [[$block findInst $name] getLocation] x y
    set move [ord::dbu_to_microns [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]]
    set worst_move [expr {max($worst_move, $move)}]
    if {$move > 5.0} {
        incr far_cells
        puts [format "ECO: %s legalized %.1f um away" $name $move]
    }
}
puts [format "ECO: %d cells legalized, up to %.1f um away, %d over 5 um" \
    [dict size $free_before] $worst_move $far_cells]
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
puts $summary $in_place
puts $summary $after
puts $summary "clock_splits      $clock_splits"
puts $summary "macro_clock_swaps $macro_clock_swaps"
puts $summary "clock_vt_swaps    $clock_swaps ([llength $late] sinks over $insertion_target ps at SS)"
puts $summary "hold_swaps        $hold_swaps"
puts $summary "changed_cells     $changed_cells"
puts $summary [format "legalized_um      %.1f (%d cells over 5 um)" $worst_move $far_cells]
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

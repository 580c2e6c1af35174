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
# Drive strengths
# ----------------------------------------------------------------------------

# The cells of each function and Vt, narrowest first. Sizes that the
# synthesis may not use (xp, x1p5) and sequential, delay and physical cells
# are left out.
set families {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^([A-Z][A-Z0-9]*?)x([0-9]+)(f?)_ASAP7_75t_(L|SL)$} $name -> base size fast vt]
                || [regexp {^(HB[0-9]|SDF|DFF|ICG|TIE|DECAP|FILLER|TAPCELL)} $base]} {
            continue
        }
        dict set families $base,$vt $name [list [$master getWidth] $size [expr {$fast eq "f"}]]
    }
}

proc larger_cells {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Z][A-Z0-9]*?)x[0-9]+f?_ASAP7_75t_(L|SL)$} $name -> base vt]
            || ![dict exists $::families $base,$vt $name]} {
        return {}
    }
    set members {}
    dict for {member key} [dict get $::families $base,$vt] {
        lappend members [list $member {*}$key]
    }
    set members [lsort -integer -index 3 $members]
    set members [lsort -integer -index 2 $members]
    set members [lsort -integer -index 1 $members]
    set names {}
    foreach member $members {
        lappend names [lindex $member 0]
    }
    return [lrange $names [expr {[lsearch -exact $names $name] + 1}] end]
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

# In run 15 three spare flops on one leaf read 61.5 ps at TT against 60 ps,
# with 69.0 ps at SS where their driver gave 41.8 ps: 27 ps from the wire,
# under the split rule above. Sinks over 64 ps at SS (about 57 ps at TT)
# now get their own buffer too.
set clock_sink_slew 64.0
set clock_drivers 0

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

# The sinks $pins moved onto a new leaf net behind a BUFx4 at their centre
proc split_leaf {net sta_net pins far_slew driver_slew} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[db_inst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    set first [get_full_name [get_cells -of_objects [lindex $pins 0]]]
    set first_pin [get_property [lindex $pins 0] lib_pin_name]
    set index $::clock_splits
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $sta_net -load_pins $pins \
        -location [list $x $y] -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
    set new_net [[[db_inst $first] findITerm $first_pin] getNet]
    if {[$new_net getName] eq [$net getName]} {
        error "insert_buffer left $first on [$net getName]"
    }
    $new_net setSigType CLOCK
    puts [format "ECO: %s split, %d sinks up to %.1f ps (driver %.1f ps) go to %s at (%.1f, %.1f) um" \
        [$net getName] [llength $pins] $far_slew $driver_slew [$new_net getName] $x $y]
    incr ::clock_splits
}

# The pins $pins in groups: a pin within $reach um (x plus y) of a member
# of a group belongs to it
proc sink_groups {pins reach} {
    set limit [ord::microns_to_dbu $reach]
    set places {}
    foreach pin $pins {
        lappend places [[db_inst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    }
    set count [llength $pins]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    # Join pairs until no pair within reach lies in two groups
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set gi [lindex $group $i]
                set gj [lindex $group $j]
                if {$gi == $gj} {
                    continue
                }
                lassign [lindex $places $i] xi yi
                lassign [lindex $places $j] xj yj
                if {abs($xi - $xj) + abs($yi - $yj) <= $limit} {
                    set low [expr {min($gi, $gj)}]
                    for {set k 0} {$k < $count} {incr k} {
                        if {[lindex $group $k] == $gi || [lindex $group $k] == $gj} {
                            lset group $k $low
                        }
                    }
                    set changed 1
                }
            }
        }
    }
    set groups {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend groups [lindex $group $i] [lindex $pins $i]
    }
    return [dict values $groups]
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
    set far_slew 0.0
    set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    foreach load $loads {
        set ref [get_property [get_cells -of_objects $load] ref_name]
        if {![regexp {^(SDF|DFF|fakeram|fakeregfile)} $ref]} {
            set leaf 0
            break
        }
        if {[max_slew $load] - $driver_slew > $clock_wire_slew || [max_slew $load] > $clock_sink_slew} {
            lappend far $load
            set far_slew [expr {max($far_slew, [max_slew $load])}]
        }
    }
    if {!$leaf || ![llength $far]} {
        continue
    }
    # Where every sink is over, the driver sets the slew: its SLVT twin or a
    # larger buffer takes over, the first that brings the sinks under.
    if {[llength $far] == [llength $loads]} {
        set driver_cell [get_cells -of_objects $driver]
        set original [get_property $driver_cell ref_name]
        set candidates [larger_cells [db_inst [get_full_name $driver_cell]]]
        if {[string match *_75t_L $original]} {
            set candidates [linsert $candidates 0 [string range $original 0 end-1]SL]
        }
        set chosen ""
        foreach candidate $candidates {
            replace_cell $driver_cell [lib_cell $candidate]
            set worst 0.0
            foreach load $loads {
                set worst [expr {max($worst, [max_slew $load])}]
            }
            if {$worst <= $clock_sink_slew} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            # Then the wire sets the slew (run 20: a BUFx8 whose seven sinks
            # read up to 82.3 ps at SS whatever its size, 73.4 ps at TT
            # against 60 ps). The sinks are grouped, each sink with those
            # within 20 um of it, and each group gets a buffer of its own
            # at its centre, so that only one pin of a group hangs on the
            # long wire.
            replace_cell $driver_cell [lib_cell $original]
            set groups [sink_groups $loads 20.0]
            puts [format "ECO: %s sinks up to %.1f ps, no driver brings them under %.1f ps, %d groups get a buffer each" \
                [$net getName] $far_slew $clock_sink_slew [llength $groups]]
            foreach group $groups {
                split_leaf $net $sta_net $group $far_slew $driver_slew
            }
            continue
        } else {
            puts [format "ECO: %s driver %s made %s, sinks from %.1f to %.1f ps" \
                [$net getName] [get_full_name $driver_cell] $chosen $far_slew $worst]
            incr clock_drivers
        }
        continue
    }
    split_leaf $net $sta_net $far $far_slew $driver_slew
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
proc reload_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::build/5_route.spef
    read_spef -corner fast $::build/5_route.spef
}
reload_parasitics
puts [slack_line clock]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# In run 15 a BUFx2 of the placement stage drove 16 loads some 40 um west,
# which read 329 ps at SS against the Liberty limit of 320 ps. Drivers of
# pins over 290 ps take the next larger cell of their kind, a step a round.
set slew_target 290.0
set_max_transition $slew_target [current_design]

proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scene slow
    set log [utl::redirectStringEnd]
    set pins {}
    foreach line [split $log \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
            error "unread line in the slew report: $line"
        }
        lappend pins $pin
    }
    return $pins
}

set slew_resized 0
set slew_fixed {}
foreach round {1 2 3 4} {
    set drivers {}
    set violators [slew_violators]
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set round_resized 0
    foreach name [dict keys $drivers] {
        set inst [db_inst $name]
        set larger [larger_cells $inst]
        if {![llength $larger]} {
            continue
        }
        replace_cell [get_cells $name] [lib_cell [lindex $larger 0]]
        dict set slew_fixed $name 1
        incr round_resized
    }
    puts [format "ECO: slew round %d, %d pins over %.0f ps, %d drivers made larger" \
        $round [llength $violators] $slew_target $round_resized]
    incr slew_resized $round_resized
    if {!$round_resized} {
        break
    }
}
set slew_left [llength [slew_violators]]
foreach name [lrange [slew_violators] 0 9] {
    set pin [get_pins -quiet $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts [format "ECO: %s still at %.1f ps, driven by %s (%s)" $name [max_slew $pin] \
        [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
}
puts [format "ECO: %d drivers resized for slew, %d pins still over %.0f ps" \
    [dict size $slew_fixed] $slew_left $slew_target]
puts [slack_line slew]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


# Setup repair swaps Vt, resizes and swaps pins only. Buffering on the
# routed database stops on the stored global route, which no longer reaches
# every pin (RSZ-0074). In run 12, with sizing and pin swaps alone, setup
# stopped at -7.8 ps on paths from a table copy's read data whose cells
# were partly LVT; an SLVT twin has the LVT cell's footprint.
# A resize after the estimate left repair_timing with EST-0104 (inconsistent
# parasitics state), so the parasitics are built again before each repair.
reload_parasitics
repair_timing -setup -skip_last_gasp -sequence "vt_swap,sizeup,swap"
puts [slack_line repair]

# In run 15 repair_timing made 6 cells larger and stopped at -12.4 ps, while
# the worst paths from u_rt.s2_target_q into the list metadata still ran
# through BUFx2 and AO21x1 cells of 65 to 99 ps that drove 17 or 18 loads.
# Along each path under the target, the slowest stages are tried in each
# larger size of their kind, and one stays where the endpoint gains and
# neither the worst nor the total slack falls. The target leaves room for
# what legalization and routing take (run 15: 0.8 ps worst, 190 ps total).
set setup_target 8.0
proc endpoint_slack {pin} {
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

proc size_for_setup {target} {
    set resized {}
    foreach round {1 2 3} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack]
        if {![llength $paths]} {
            break
        }
        set work {}
        foreach path $paths {
            set stages {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
                }
                set previous $arrival
            }
            lappend work [list [get_property $path endpoint] [lsort -real -decreasing -index 1 $stages]]
        }
        unset paths
        set tried {}
        set round_resized 0
        foreach item $work {
            lassign $item endpoint stages
            foreach stage $stages {
                set name [lindex $stage 0]
                if {[endpoint_slack $endpoint] >= $target} {
                    break
                }
                if {[dict exists $tried $name]} {
                    continue
                }
                dict set tried $name 1
                set inst [db_inst $name]
                set larger [lrange [larger_cells $inst] 0 2]
                if {![llength $larger]} {
                    continue
                }
                set original [[$inst getMaster] getName]
                set best $original
                set best_slack [endpoint_slack $endpoint]
                set wns [worst_slack -max -scene slow]
                set tns [total_negative_slack -max -scene slow]
                set hold_floor [expr {min([worst_slack -min -scene fast], 2.0) - 0.05}]
                foreach candidate $larger {
                    replace_cell [get_cells $name] [lib_cell $candidate]
                    set slack [endpoint_slack $endpoint]
                    if {$slack > $best_slack + 0.5 && [worst_slack -max -scene slow] >= $wns - 0.05
                            && [total_negative_slack -max -scene slow] >= $tns - 0.05
                            && [worst_slack -min -scene fast] >= $hold_floor} {
                        set best $candidate
                        set best_slack $slack
                    }
                }
                if {[[$inst getMaster] getName] ne $best} {
                    replace_cell [get_cells $name] [lib_cell $best]
                }
                if {$best ne $original} {
                    incr round_resized
                    lappend resized $name
                }
            }
        }
        puts [format "ECO: setup round %d, %d paths under %.1f ps, %d cells made larger" \
            $round [llength $work] $target $round_resized]
        if {!$round_resized} {
            break
        }
    }
    return $resized
}

set setup_resized [llength [size_for_setup $setup_target]]
puts [slack_line sizing]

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
set hold_target 8.0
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

set in_place_cells {}
proc hold_in_place {target} {
    global delay_cells in_place_cells
    set swaps 0
    foreach round {1 2 3} {
        set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $target]
        if {![llength $paths]} {
            break
        }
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
            if {[pin_slack_min $endpoint] >= $target} {
                continue
            }
            foreach inst_name $buffers {
                if {[pin_slack_min $endpoint] >= $target} {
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
                        if {$slack >= $target} {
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
        incr swaps $round_swaps
        puts [format "ECO: hold round %d, %d paths under %.1f ps, %d buffers made delay cells in place" \
            $round [llength $work] $target $round_swaps]
        if {$round_swaps == 0} {
            break
        }
    }
    return $swaps
}

set hold_swaps [hold_in_place $hold_target]
set_case_analysis 0 [get_ports scan_en]
set in_place [slack_line in_place]
puts $in_place
unset_case_analysis [get_ports scan_en]

# New hold buffers are placed where legalization finds room, and their wires
# are estimated until routed. In run 15 a margin of 5 ps left -1.1 ps at FF
# after extraction, on buffers moved up to 19.6 um; in a trial a margin of
# 10 ps took 450 buffers where 5 ps took 108.
reload_parasitics
repair_timing -hold -hold_margin 7.0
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
proc legalize {free} {
    set locked {}
    set origins {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[dict exists $free [$inst getName]]} {
            dict set origins [$inst getName] [$inst getLocation]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # How far the free cells went
    set worst 0.0
    set far 0
    dict for {name origin} $origins {
        lassign [[$::block findInst $name] getLocation] x y
        set move [ord::dbu_to_microns [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]]
        set worst [expr {max($worst, $move)}]
        if {$move > 5.0} {
            incr far
            puts [format "ECO: %s legalized %.1f um away" $name $move]
        }
    }
    puts [format "ECO: %d cells legalized, up to %.1f um away, %d over 5 um" [dict size $origins] $worst $far]
    check_placement -verbose
    return [list $worst $far]
}

set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || ([lindex [dict get $placed $name] 3] ne [footprint $inst]
            && ![dict exists $in_place_cells $name])} {
        dict set free $name 1
    }
}
lassign [legalize $free] worst_move far_cells
puts [slack_line legal]

# Moved hold buffers and their estimated wires cost setup and hold again
# (in a trial on run 15's database, +8.1 ps setup fell to -10.5 ps). A
# second round of sizing and hold repair in place works on the legal
# placement, and only the cells that it makes wider move.
set late_resized [size_for_setup 3.0]
incr setup_resized [llength $late_resized]
puts [slack_line sizing]

# Useful skew. A register still under the target whose own paths have room
# is clocked later: the buffer that it gets in front of its clock pin adds
# some 15 ps at SS. Port registers keep their clock, because the port
# budgets count from it, and so do registers whose inputs have too little
# hold slack for the later clock, or that would pass the insertion target.
proc next_to_port {pin} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $other]
        if {![regexp {^BUFx} [get_property $cell ref_name]]} {
            continue
        }
        foreach side [get_pins -quiet -of_objects $cell] {
            if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $side]]]} {
                return 1
            }
        }
    }
    return 0
}

set skew_delay 15.0
set skew_target 3.0
set leaves {}

# The slack queries below can update timing, which leaves the path ends of
# find_timing_paths stale (OpenSTA then aborts in getProperty), so the
# endpoints are taken first.
set skew_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $skew_target] {
    lappend skew_endpoints [get_property $path endpoint]
}
foreach endpoint $skew_endpoints {
    set endpoint_name [get_full_name $endpoint]
    if {![string match */D $endpoint_name]} {
        continue
    }
    set cell [get_cells -of_objects $endpoint]
    set cell_name [get_full_name $cell]
    if {![regexp {^SDF} [get_property $cell ref_name]]} {
        continue
    }
    set clock_pin [get_pins $cell_name/CLK]
    set output [get_pins $cell_name/QN]
    set room [endpoint_slack $output]
    set hold [get_property $endpoint slack_min]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$room < 2 * $skew_delay || $hold eq "INF" || $hold < $skew_delay
            || [next_to_port $output] || [next_to_port $endpoint]
            || $arrival + 2 * $skew_delay > $insertion_target} {
        puts [format "ECO: %s keeps its clock (setup after it %.1f ps, hold %s ps, clock at %.1f ps)" \
            $cell_name $room $hold $arrival]
        continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}
set skew_buffers {}
dict for {leaf sinks} $leaves {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[db_inst [get_full_name [get_cells -of_objects $sink]]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
    set first [get_full_name [get_cells -of_objects [lindex $sinks 0]]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $leaf] -load_pins $sinks \
        -location [list $x $y] -buffer_name eco_skewbuf -net_name eco_skewnet
    set new_net [[[db_inst $first] findITerm CLK] getNet]
    if {[$new_net getName] eq $leaf} {
        error "insert_buffer left $first on $leaf"
    }
    $new_net setSigType CLOCK

    # insert_buffer appends a number to the names that it is given
    set driver [get_pins -of_objects [get_nets [$new_net getName]] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $driver]]
    lappend skew_buffers $name
    puts [format "ECO: %d sinks of %s clocked later by %s at (%.1f, %.1f) um" \
        [llength $sinks] $leaf $name $x $y]
}
puts [slack_line skew]

set late_cells [concat $late_resized $skew_buffers]
if {[llength $late_cells]} {
    set free {}
    foreach name $late_cells {
        dict set free $name 1
    }
    lassign [legalize $free] late_move late_far
    set worst_move [expr {max($worst_move, $late_move)}]
    incr far_cells $late_far
}

unset_case_analysis [get_ports scan_en]
incr hold_swaps [hold_in_place 3.0]
set_case_analysis 0 [get_ports scan_en]
puts [slack_line placed]

# A trial ends here, before any wire is changed
if {[info exists ::env(ECO_TRIAL)]} {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -scene slow
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -scene fast
    exit
}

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

# Stored wires that end on a router window edge inside a pin with no access
# point on that side stop detailed route with DRT-1231 (run 11: SE, SI and D
# pins of SDFHx1). Such nets lose their wires and are routed afresh.
source flow/window_edges.tcl
set edge_nets [window_edge_nets $block]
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
puts $summary "clock_drivers     $clock_drivers"
puts $summary "macro_clock_swaps $macro_clock_swaps"
puts $summary "clock_vt_swaps    $clock_swaps ([llength $late] sinks over $insertion_target ps at SS)"
puts $summary "slew_resized      [dict size $slew_fixed] ($slew_left pins over $slew_target ps left)"
puts $summary "setup_resized     $setup_resized"
puts $summary "skew_buffers      [llength $skew_buffers]"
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

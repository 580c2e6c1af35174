# ============================================================================
# dft.tcl
# Spare cell groups and scan chain stitching
# ============================================================================

source flow/setup.tcl

read_db $build/3_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Spares and chain buffers take the flavour of the flops
set flavour [string map {LVT L RVT R SLVT SL} [lindex $::env(IRP_VT) 0]]

proc master {cell} {
    set found [$::db findMaster ${cell}_ASAP7_75t_$::flavour]
    if {$found eq "NULL"} {
        error "no master ${cell}_ASAP7_75t_$::flavour"
    }
    return $found
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set site_width  0.054
set row_height  0.27

# ============================================================================
# Spare cells
# ============================================================================

# Fill cells come only at the end, so every instance here counts. Clock tree
# and hold buffers are still to come, so the share is set above the 2% limit.
set spare_share 0.025
set group_mix {
    NAND2  NAND2x1  5
    NOR2   NOR2x1   5
    INV    INVx1    5
    AOI21  AOI21x1  5
    OAI21  OAI21x1  5
    XOR2   XOR2x1   5
    AO22   AO22x1   5
}
set clock_flops {clk 3 pclk 2}
set group_size  40

set instance_count [llength [$block getInsts]]
set groups_needed [expr {max(25, int(ceil($spare_share * $instance_count / ($group_size * (1.0 - $spare_share)))))}]

# ----------------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------------

# A pitch of at most 35 um keeps every point within 24.7 um of a grid point.
set max_pitch 35.0
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set grid_columns [expr {int(ceil($core_width / $max_pitch))}]
set grid_rows    [expr {int(ceil($core_height / $max_pitch))}]
while {$grid_columns * $grid_rows < $groups_needed} {
    if {$core_width / $grid_columns >= $core_height / $grid_rows} {
        incr grid_columns
    } else {
        incr grid_rows
    }
}
set pitch_x [expr {$core_width / $grid_columns}]
set pitch_y [expr {$core_height / $grid_rows}]

puts [format "Spare grid: %d x %d groups, pitch %.2f x %.2f um, %d groups needed" \
    $grid_columns $grid_rows $pitch_x $pitch_y $groups_needed]

set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [microns [$box xMin]] [microns [$box yMin]] \
                               [microns [$box xMax]] [microns [$box yMax]]]
}

# Scan flops with their enable nets, so that a spare flop joins the enable
# buffer of its nearest neighbour
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lappend scan_flops [list {*}[centre_of $inst] [[$inst findITerm SE] getNet]]
    }
}

set clock_nets [dict create clk [$block findNet clk] pclk [$block findNet pclk]]
dict for {clock net} $clock_nets {
    if {$net eq "NULL"} {
        error "no net $clock"
    }
}

set spare_count 0
set untouchable {}
set group 0

for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set name [format spare_%02d $group]
        set target_x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set target_y [expr {$core_bottom + ($row_index + 0.5) * $pitch_y}]

        # Nearest row point, for grid points that fall on a macro or its halo
        set best {}
        foreach segment $row_segments {
            lassign $segment x0 y0 x1 y1
            set x [expr {min(max($target_x, $x0), $x1)}]
            set y [expr {min(max($target_y, $y0), $y1)}]
            set distance [expr {hypot($x - $target_x, $y - $target_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x $y $segment]
            }
        }
        lassign $best moved x y segment
        lassign $segment segment_left segment_bottom segment_right
        if {$moved > 0.5} {
            puts [format "  %s moved %.1f um off a macro to %.1f %.1f" $name $moved $x $y]
        }

        # Cell list, each tie cell ahead of the cells it feeds
        set cells {}
        foreach {kind cell count} $group_mix {
            lappend cells [list ${name}_tie_$kind TIELOx1 {} {}]
            for {set k 0} {$k < $count} {incr k} {
                lappend cells [list ${name}_${kind}_$k $cell ${name}_tie_$kind {}]
            }
        }
        lappend cells [list ${name}_tie_flop TIELOx1 {} {}]
        foreach {clock count} $clock_flops {
            for {set k 0} {$k < $count} {incr k} {
                lappend cells [list ${name}_${clock}_flop_$k SDFHx1 ${name}_tie_flop $clock]
            }
        }

        # The group is packed into a block at most 8 um wide inside the row
        # segment, centred on the target. Detailed placement then resolves
        # overlaps with the cells already placed.
        set total_width 0.0
        foreach entry $cells {
            set total_width [expr {$total_width + [microns [[master [lindex $entry 1]] getWidth]]}]
        }
        set block_width [expr {min(8.0, $segment_right - $segment_left)}]
        set block_rows  [expr {int(ceil($total_width / $block_width)) + 1}]
        set left [expr {min(max($x - $block_width / 2, $segment_left), $segment_right - $block_width)}]
        set left [expr {$core_left + floor(($left - $core_left) / $site_width) * $site_width}]
        set bottom [expr {$core_bottom + (floor(($y - $core_bottom) / $row_height) - $block_rows / 2) * $row_height}]
        set bottom [expr {max($core_bottom, min($bottom, $core_top - $block_rows * $row_height))}]

        set nearest_enable {}
        set nearest_distance {}
        foreach flop $scan_flops {
            lassign $flop flop_x flop_y enable
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$nearest_distance eq {} || $distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest_enable $enable
            }
        }

        set cursor_x $left
        set cursor_y $bottom
        set tie_nets {}
        foreach entry $cells {
            lassign $entry inst_name cell tie clock
            set cell_master [master $cell]
            set width [microns [$cell_master getWidth]]
            if {$cursor_x + $width > $left + $block_width + 1e-6} {
                set cursor_x $left
                set cursor_y [expr {$cursor_y + $row_height}]
            }
            set inst [odb::dbInst_create $block $cell_master $inst_name]
            $inst setLocation [dbu $cursor_x] [dbu $cursor_y]
            $inst setPlacementStatus PLACED
            set cursor_x [expr {$cursor_x + $width}]

            if {$cell eq "TIELOx1"} {
                set net [odb::dbNet_create $block ${inst_name}_out]
                [$inst findITerm L] connect $net
                dict set tie_nets $inst_name $net
                lappend untouchable $inst
                continue
            }
            set tie_net [dict get $tie_nets $tie]

            # Spare flops hold D low, share the scan enable of their
            # neighbours and are stitched below. They stay free of dont_touch,
            # which would stop the clock tree builder.
            if {$clock ne ""} {
                set output [odb::dbNet_create $block ${inst_name}_qn]
                [$inst findITerm D]   connect $tie_net
                [$inst findITerm SE]  connect $nearest_enable
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                [$inst findITerm QN]  connect $output
                [$inst findITerm SI]  connect $output
            } else {
                foreach mterm [$cell_master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                        [$inst findITerm [$mterm getName]] connect $tie_net
                    }
                }
                lappend untouchable $inst
            }
            incr spare_count
        }
        incr group
    }
}

# Supply pins are joined first, because global_connect skips dont_touch cells
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement

set instance_count [llength [$block getInsts]]
puts [format "Spare cells: %d in %d groups, %.2f%% of %d instances" \
    $spare_count $group [expr {100.0 * $spare_count / $instance_count}] $instance_count]

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 14 take every flop of clk, gated or not, and chain 15 every
# flop of pclk, so no chain mixes clocks and no lockup latch is needed.
set clk_chains 15
set clk_flops  {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set entry [list {*}[centre_of $inst] $inst]
    switch [clock_root [[$inst findITerm CLK] getNet]] {
        clk     { lappend clk_flops  $entry }
        pclk    { lappend pclk_flops $entry }
        default { error "[$inst getName] is clocked by neither clk nor pclk" }
    }
}

# Serpentine order over vertical lanes, up one lane and down the next, so a
# chain starts and ends at the south edge where its scan pins are. The lane
# width sqrt(3 A / n) keeps the expected link length shortest for n flops
# spread over an area A.
proc serpentine {flops} {
    set xs [lmap flop $flops {lindex $flop 0}]
    set ys [lmap flop $flops {lindex $flop 1}]
    set left   [tcl::mathfunc::min {*}$xs]
    set right  [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top    [tcl::mathfunc::max {*}$ys]
    set width  [expr {max($right - $left, 1.0)}]
    set area   [expr {$width * max($top - $bottom, 1.0)}]

    set lane_width [expr {sqrt(3.0 * $area / [llength $flops])}]
    set lanes [expr {max(2, 2 * int(round($width / (2.0 * $lane_width))))}]
    set lane_width [expr {$width / $lanes}]

    set members [lrepeat $lanes {}]
    foreach flop $flops {
        set lane [expr {min($lanes - 1, int(([lindex $flop 0] - $left) / $lane_width))}]
        lset members $lane [list {*}[lindex $members $lane] $flop]
    }
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real -index 1 $direction [lindex $members $lane]] {
            lappend order [lindex $flop 2]
        }
    }
    return $order
}

# The clk flops are cut into strips of equal count from west to east
set clk_flops [lsort -real -index 0 $clk_flops]
set strip_size  [expr {[llength $clk_flops] / $clk_chains}]
set strip_extra [expr {[llength $clk_flops] % $clk_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set size [expr {$strip_size + ($chain < $strip_extra ? 1 : 0)}]
    lappend chains [serpentine [lrange $clk_flops $start [expr {$start + $size - 1}]]]
    incr start $size
}
lappend chains [serpentine $pclk_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [master BUFx4]
set chain_file [open $build/4_dft_chains.txt w]
puts $chain_file "# Scan chains of irp, written by flow/dft.tcl"
puts $chain_file "# chain order instance"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]

    # A chain that ends on the first stage of a synchronizer gives that
    # stage a second load at the output port, which the crossing check
    # rejects. The last flop of another kind is moved to the end.
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![string match *first_stage* [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set moved [lindex $order $index]
        set order [list {*}[lreplace $order $index $index] $moved]
        lset chains $chain $order
        puts "  chain $chain: [$moved getName] moved to the end, off a synchronizer first stage"
    }

    # The scan_in pins sit at the south-west corner, up to 170 um from the
    # first flop of a chain. A buffer beside the pin broke the slew limit
    # there, so the input buffer goes halfway along.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set first [[lindex $order 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_input_$chain]
    $buffer setLocation [expr {([$pin_box xMin] + [$first xMin]) / 2}] [expr {max([$core yMin], [$first yMin] / 2)}]
    $buffer setPlacementStatus PLACED

    # Supplies by hand, because global_connect would now warn on every
    # dont_touch spare
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }

    [$buffer findITerm A] connect $port_net
    set link [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm Y] connect $link

    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_chain_${chain}_qn_$position]
            [$inst findITerm QN] connect $link
        }
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }

    # The port buffer on scan_out loses its tie cell and moves beside the
    # last flop, so the wire to the pin loads the buffer and not a
    # functional output
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tied [$buffer_input getNet]
    set tie_driver [$tied getFirstOutput]
    if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] buffer is not fed by a tie cell"
    }
    $buffer_input disconnect
    $buffer_input connect $link
    set port_buffer [$driver getInst]
    $port_buffer swapMaster $buffer_master
    $port_buffer setLocation {*}[[lindex $order end] getLocation]
    if {[llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $tied
    }
}
close $chain_file

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $reports/4_dft_chains.txt w]
puts $report [format "%-6s %-5s %7s %10s %12s %14s" chain clock flops link_um longest_um over_20_um]
set longest 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set length 0.0
    set longest_link 0.0
    set long_links 0
    set previous {}
    foreach inst $order {
        set here [centre_of $inst]
        if {$previous ne {}} {
            set link_length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
            set length [expr {$length + $link_length}]
            set longest_link [expr {max($longest_link, $link_length)}]
            if {$link_length > 20.0} {
                incr long_links
            }
        }
        set previous $here
    }
    set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    puts $report [format "%-6d %-5s %7d %10.0f %12.1f %14d" $chain $clock [llength $order] $length $longest_link $long_links]
    if {$chain < $clk_chains} {
        set longest [expr {max($longest, [llength $order])}]
    }
}
close $report
puts [exec cat $reports/4_dft_chains.txt]

# The specification's limits: 1,000 flops on a clk chain, 250 on the pclk chain
set pclk_length [llength [lindex $chains $clk_chains]]
if {$longest > 1000} {
    puts "WARNING clk chains hold up to $longest flops, over the 1,000 of the specification"
}
if {$pclk_length > 250} {
    puts "WARNING the pclk chain holds $pclk_length flops, over the 250 of the specification"
}

# ============================================================================
# Legalization and database
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_dft.odb

# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again by clock leaf
# ============================================================================

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The port that a clock pin is fed from, through clock gates and buffers
proc scan_clock_root {net} {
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

# ----------------------------------------------------------------------------
# Scan flops by leaf
# ----------------------------------------------------------------------------

set scan_block  [ord::get_db_block]
set scan_flops  {}
set leaf_of     {}
set leaf_flops  {}
set leaf_clock  {}
foreach inst [$scan_block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    if {![dict exists $leaf_clock $leaf]} {
        set clock [scan_clock_root $leaf]
        if {$clock ni {clk pclk}} {
            error "[$inst getName] is clocked by neither clk nor pclk"
        }
        dict set leaf_clock $leaf $clock
    }
    lappend scan_flops $inst
    dict set leaf_of $inst $leaf
    dict lappend leaf_flops $leaf [list {*}[scan_centre $inst] $inst]
}

# Links of the placement chains, for comparison
set links_before 0
set crossing_before 0
foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
    }
    set source [$driver getInst]
    if {[dict exists $leaf_of $source]} {
        incr links_before
        if {[dict get $leaf_of $source] ne [dict get $leaf_of $inst]} {
            incr crossing_before
        }
    }
}

# ----------------------------------------------------------------------------
# Leaf order
# ----------------------------------------------------------------------------

# Leaves go into vertical lanes of equal flop count by centroid, up one lane
# and down the next, and each leaf is walked by a short path from the last
# flop before it toward the centroid of the leaf after it.
proc leaf_serpentine {leaves lanes} {
    set total 0
    foreach leaf $leaves {
        set count [llength [dict get $::leaf_flops $leaf]]
        set x 0.0
        set y 0.0
        foreach flop [dict get $::leaf_flops $leaf] {
            set x [expr {$x + [lindex $flop 0]}]
            set y [expr {$y + [lindex $flop 1]}]
        }
        lappend centroids [list [expr {$x / $count}] [expr {$y / $count}] $count $leaf]
        incr total $count
    }

    set members [lrepeat $lanes {}]
    set passed 0
    foreach entry [lsort -real -index 0 $centroids] {
        set count [lindex $entry 2]
        set lane [expr {min($lanes - 1, int(($passed + $count / 2.0) * $lanes / $total))}]
        lset members $lane [list {*}[lindex $members $lane] $entry]
        incr passed $count
    }

    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real -index 1 $direction [lindex $members $lane]]
    }

    set order {}
    set bottom [ord::dbu_to_microns [[$::scan_block getCoreArea] yMin]]
    set before [list [lindex $ordered 0 0] $bottom]
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set leaf [lindex $ordered $index 3]
        if {$index + 1 < [llength $ordered]} {
            set after [lrange [lindex $ordered [expr {$index + 1}]] 0 1]
        } else {
            set after [list [lindex $ordered $index 0] $bottom]
        }
        set path [leaf_path [dict get $::leaf_flops $leaf] $before $after]
        set before [lrange [lindex $path end] 0 1]
        foreach flop $path {
            lappend order [lindex $flop 2]
        }
    }
    return $order
}

# Nearest neighbour from the point before, then 2-opt with both end points
# held
proc leaf_path {flops before after} {
    set points [list $before]
    set here $before
    while {[llength $flops]} {
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set distance [scan_distance $here [lindex $flops $index]]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set here [lindex $flops $best]
        lappend points $here
        set flops [lreplace $flops $best $best]
    }
    lappend points $after

    set last [expr {[llength $points] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set a [lindex $points [expr {$i - 1}]]
                set b [lindex $points $i]
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                if {[scan_distance $a $c] + [scan_distance $b $d] < [scan_distance $a $b] + [scan_distance $c $d] - 1e-6} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return [lrange $points 1 end-1]
}

set clk_leaves  {}
set pclk_leaves {}
dict for {leaf clock} $leaf_clock {
    if {$clock eq "clk"} {
        lappend clk_leaves $leaf
    } else {
        lappend pclk_leaves $leaf
    }
}

# Two lanes a chain, so every clk chain starts and ends at the south edge
set clk_chains 15
set clk_order [leaf_serpentine $clk_leaves [expr {2 * $clk_chains}]]

# The pclk lanes are sized as in the placement chains, sqrt(3 A / n) wide
# for n leaves over an area A
set xs {}
set ys {}
foreach leaf $pclk_leaves {
    foreach flop [dict get $leaf_flops $leaf] {
        lappend xs [lindex $flop 0]
        lappend ys [lindex $flop 1]
    }
}
set pclk_width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
set pclk_area  [expr {$pclk_width * max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
set lane_width [expr {sqrt(3.0 * $pclk_area / [llength $pclk_leaves])}]
set pclk_lanes [expr {max(2, 2 * int(round($pclk_width / (2.0 * $lane_width))))}]
set pclk_order [leaf_serpentine $pclk_leaves $pclk_lanes]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_size  [expr {[llength $clk_order] / $clk_chains}]
set chain_extra [expr {[llength $clk_order] % $clk_chains}]
set chains {}
set offset 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set size [expr {$chain_size + ($chain < $chain_extra ? 1 : 0)}]
    lappend chains [lrange $clk_order $offset [expr {$offset + $size - 1}]]
    incr offset $size
}
lappend chains $pclk_order

# A chain that ends on the first stage of a synchronizer gives that stage a
# second load at the output port, which the crossing check rejects. The
# last flop of another kind is moved to the end.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    if {![string match *first_stage* [[lindex $order end] getName]]} {
        continue
    }
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $order $index]
    lset chains $chain [list {*}[lreplace $order $index $index] $moved]
    puts "  chain $chain: [$moved getName] moved to the end, off a synchronizer first stage"
}

# Every scan flop exactly once
set placed {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [lindex $chains $chain] {
        if {[dict exists $placed $inst]} {
            error "[$inst getName] is on chain [dict get $placed $inst] and on chain $chain"
        }
        dict set placed $inst $chain
    }
}
foreach inst $scan_flops {
    if {![dict exists $placed $inst]} {
        error "[$inst getName] is on no chain"
    }
}
if {[dict size $placed] != [llength $scan_flops]} {
    error "[dict size $placed] flops on chains, [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set old_nets {}
foreach inst $scan_flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
        dict set old_nets [$scan_input getNet] 1
        $scan_input disconnect
    }
}

set chain_file [open $build/4_cts_chains.txt w]
puts $chain_file "# Scan chains of irp, written by flow/scan_restitch.tcl"
puts $chain_file "# chain order instance"

set bottom_edge [[$scan_block getCoreArea] yMin]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]

    # The input buffer goes halfway between its pin and the new first flop
    set buffer [$scan_block findInst scan_input_$chain]
    if {$buffer eq "NULL"} {
        error "no scan_input_$chain"
    }
    set pin_box [[lindex [[$scan_block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set first [[lindex $order 0] getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$first xMin]) / 2}] [expr {max($bottom_edge, [$first yMin] / 2)}]
    $buffer setPlacementStatus PLACED
    set link [[$buffer findITerm Y] getNet]

    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $scan_block scan_link_${chain}_$position]
            [$inst findITerm QN] connect $link
        }
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }

    set port_net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    dict set old_nets [$buffer_input getNet] 1
    $buffer_input disconnect
    $buffer_input connect $link
    [$driver getInst] setLocation {*}[[lindex $order end] getLocation]
}
close $chain_file

# Nets that lost every load or their driver
set removed 0
foreach net [dict keys $old_nets] {
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        } else {
            incr drivers
        }
    }
    if {$loads == 0 || $drivers == 0} {
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Scan nets removed after stitching: $removed"

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [open $reports/4_cts_chains.txt w]
puts $report [format "%-6s %-5s %7s %10s %12s %14s %12s" chain clock flops link_um longest_um over_20_um cross_leaf]
set links_after 0
set crossing_after 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set length 0.0
    set longest_link 0.0
    set long_links 0
    set crossing 0
    set previous {}
    foreach inst $order {
        set here [scan_centre $inst]
        if {$previous ne {}} {
            set link_length [scan_distance $here [scan_centre $previous]]
            set length [expr {$length + $link_length}]
            set longest_link [expr {max($longest_link, $link_length)}]
            if {$link_length > 20.0} {
                incr long_links
            }
            if {[dict get $leaf_of $inst] ne [dict get $leaf_of $previous]} {
                incr crossing
            }
            incr links_after
        }
        set previous $inst
    }
    incr crossing_after $crossing
    set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
    puts $report [format "%-6d %-5s %7d %10.0f %12.1f %14d %12d" \
        $chain $clock [llength $order] $length $longest_link $long_links $crossing]
}
puts $report ""
puts $report [format "Links across leaves: %d of %d, against %d of %d in the placement chains" \
    $crossing_after $links_after $crossing_before $links_before]
puts $report [format "Clock leaves: %d clk, %d pclk" [llength $clk_leaves] [llength $pclk_leaves]]
close $report
puts [exec cat $reports/4_cts_chains.txt]

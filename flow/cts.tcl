# ============================================================================
# cts.tcl
# Core clock trunk, leaf trees and post-tree repair
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

set input_db $build/4_dft.odb
read_db $input_db
load_fast_corner
read_constraints constraints/irp_func.sdc
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire figure (51 ohm/um) is far above any layer the
# tree uses, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts every macro on one macro tree that arrives well ahead
# of the flops. The macro clock pins are taken off clk here and joined to the
# register leaves once the tree is built.
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        if {[$iterm getNet] ne $clock_net} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
        }
        lappend macro_clock_pins $iterm
    }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "Macro clock pins taken off clk: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set side        [microns [$core dx]]
set centre_x    [expr {$core_left + $side / 2}]
set centre_y    [expr {$core_bottom + $side / 2}]
set tap_pitch   [expr {$side / 4}]

# Trunk buffers keep 1.6 um from every macro, clear of its 1.08 um halo
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - 1.6}] [expr {[microns [$box yMin]] - 1.6}] \
                                  [expr {[microns [$box xMax]] + 1.6}] [expr {[microns [$box yMax]] + 1.6}]]
    }
}

# A branch point that falls on a macro moves to the nearest free side
proc free_point {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

proc add_clock_buffer {name master_name x y input_net} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [free_point $x $y] x y
    $inst setLocation [ord::microns_to_dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
                      [ord::microns_to_dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    # A net may not share its instance's name in the written Verilog
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Every register and clock gate on clk, before the trunk takes the port net
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# H-tree on a 4 x 4 tap grid. Each buffer drives two levels of the H, so
# the root at the core centre feeds four branch buffers and each branch four
# taps. A buffer at every branch point was 22 ps slower to the taps, because
# at SS a stage costs more than the wire it saves. The pin sits on M7 at the
# south centre, straight below the root.
set trunk_cell BUFx24_ASAP7_75t_L
set tap_cell   BUFx16f_ASAP7_75t_L

set root_net [add_clock_buffer clk_root $trunk_cell $centre_x $centre_y $clock_net]
set trunk_nets [list $clock_net $root_net]

foreach branch_column {0 1} {
    foreach branch_row {0 1} {
        set branch_x [expr {$centre_x + (2 * $branch_column - 1) * $tap_pitch}]
        set branch_y [expr {$centre_y + (2 * $branch_row - 1) * $tap_pitch}]
        set branch_net [add_clock_buffer clk_branch_${branch_column}_$branch_row $trunk_cell \
            $branch_x $branch_y $root_net]
        lappend trunk_nets $branch_net
        dict set branch_net_of $branch_column,$branch_row $branch_net

        foreach {dx dy} {0 0 0 1 1 0 1 1} {
            set column [expr {2 * $branch_column + $dx}]
            set row    [expr {2 * $branch_row + $dy}]
            set tap_x [expr {$core_left + ($column + 0.5) * $tap_pitch}]
            set tap_y [expr {$core_bottom + ($row + 0.5) * $tap_pitch}]
            dict set tap_net_of $column,$row \
                [add_clock_buffer clk_tap_${column}_$row $tap_cell $tap_x $tap_y $branch_net]
        }
    }
}


# Each sink moves to the tap of the grid square that holds it, which is its
# nearest tap, or to the tap of its row in a channel between table macros.
proc grid_index {value origin} {
    return [expr {max(0, min(3, int(floor(($value - $origin) / $::tap_pitch))))}]
}

proc square_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [grid_index [microns $x] $::core_left],[grid_index [microns $y] $::core_bottom]
}

# Channels between table macros get a tap of their own in each row, fed by
# the branch of that square, so that their sinks need not be reached across
# a macro
set table_boxes {}
foreach inst [$block getInsts] {
    if {[string match u_rt.g_copy* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend table_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set table_boxes [lsort -real -index 0 $table_boxes]
set channel_boxes {}
for {set i 0} {$i + 1 < [llength $table_boxes]} {incr i} {
    lassign [lindex $table_boxes $i] left bottom right top
    set next_left [lindex $table_boxes [expr {$i + 1}] 0]
    lappend channel_boxes [list $right $bottom $next_left $top]
}
set channel_tap_of {}
set channel_index 0
foreach box $channel_boxes {
    lassign $box left bottom right top
    set channel_x [expr {($left + $right) / 2}]
    for {set row 0} {$row < 4} {incr row} {
        set row_bottom [expr {$core_bottom + $row * $tap_pitch}]
        set row_top    [expr {$row_bottom + $tap_pitch}]
        if {$row_top <= $bottom || $row_bottom >= $top} {
            continue
        }
        set tap_y [expr {(max($row_bottom, $bottom) + min($row_top, $top)) / 2}]
        set column [grid_index $channel_x $core_left]
        set branch_net [dict get $branch_net_of [expr {$column / 2}],[expr {$row / 2}]]
        set master [$db findMaster $tap_cell]
        set inst [odb::dbInst_create $block $master clk_tap_channel_${channel_index}_$row]
        $inst setLocation [ord::microns_to_dbu [expr {$channel_x - [microns [$master getWidth]] / 2}]] \
                          [ord::microns_to_dbu [expr {$tap_y - [microns [$master getHeight]] / 2}]]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $branch_net
        set net [odb::dbNet_create $block clk_tap_channel_${channel_index}_${row}_out]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        dict set channel_tap_of $channel_index,$row $net
        dict set tap_net_of channel$channel_index,$row $net
        puts [format "Channel tap %d,%d at (%.1f, %.1f) um" $channel_index $row $channel_x $tap_y]
    }
    incr channel_index
}

proc channel_tap {iterm} {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set index 0
    foreach box $::channel_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set row [grid_index $y $::core_bottom]
            if {[dict exists $::channel_tap_of $index,$row]} {
                return [dict get $::channel_tap_of $index,$row]
            }
        }
        incr index
    }
    return ""
}

set tap_nets {}
foreach key [lsort [dict keys $tap_net_of]] {
    lappend tap_nets [dict get $tap_net_of $key]
}

set gates {}
foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
        continue
    }
    set square [square_of $iterm]
    set channel_net [channel_tap $iterm]
    $iterm disconnect
    if {$channel_net ne ""} {
        $iterm connect $channel_net
    } else {
        $iterm connect [dict get $tap_net_of $square]
    }
}

# A tap stands at the middle of the sinks it drives, away from the macros,
# so that a square cut by the table macros is not reached across one. A
# tap left with no sink (a square wholly inside a channel's share) is
# removed.
set kept_taps {}
foreach key [lsort [dict keys $tap_net_of]] {
    set net [dict get $tap_net_of $key]
    set driver [[$net getFirstOutput] getInst]
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    if {$count == 0} {
        puts "Tap [$driver getName] has no sink and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict unset tap_net_of $key
        continue
    }
    set master [$driver getMaster]
    lassign [free_point [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] tap_x tap_y
    $driver setLocation [ord::microns_to_dbu [expr {$tap_x - [microns [$master getWidth]] / 2}]] \
                        [ord::microns_to_dbu [expr {$tap_y - [microns [$master getHeight]] / 2}]]
    puts [format "Tap %s at (%.1f, %.1f) um, %d sinks" [$driver getName] $tap_x $tap_y $count]
    lappend kept_taps $net
}
set tap_nets $kept_taps

# Each clock gate spans up to 115 um of flops, and with one tree below it
# the gated flops arrived 45 to 70 ps after the free ones. The gate is
# therefore cloned for every grid square that holds its flops, and each
# clone takes the place of a tap buffer on the branch net of its square.
# Gate and clones are ICGx4, strong enough to drive the first level of
# their trees without the builder's root buffer.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gated_nets {}
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [square_of $iterm] $iterm
        }
    }

    foreach square [lsort [dict keys $groups]] {
        lassign [split $square ,] column row
        set loads [dict get $groups $square]
        if {$gated_net in $gated_nets} {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_${column}_$row]
            foreach pin_name {ENA SE} {
                [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_${column}_$row]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
        } else {
            set clone $gate
            set net $gated_net
        }

        set x 0
        set y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            if {$net ne $gated_net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $clone setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $clone setPlacementStatus PLACED

        set clock_pin [$clone findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [dict get $branch_net_of [expr {$column / 2}],[expr {$row / 2}]]
        lappend gated_nets $net
    }
}
puts "Clock gates: [llength $gates], with their clones [llength $gated_nets]"

puts "Tap loads (column,row):"
foreach key [lsort [dict keys $tap_net_of]] {
    puts [format "  %s %5d" $key [expr {[[dict get $tap_net_of $key] getITermCount] - 1}]]
}

# Trunk wires on M6 and M7 take five times the minimum width (0.160 um) and
# double spacing. The width is the first wide entry of the layers' width
# table in the technology LEF. Double width (0.064 um) is not in that table,
# and the deck forbids an even multiple of the minimum across either layer
# (M6.W.3, M7.W.3): run 12 left two M6.W.3 markers at the end of a short
# trunk segment. The default width would add resistance to a tree whose
# insertion delay was 345.9 ps against 350 in run 12.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    lappend widths   $layer_name [expr {5 * [microns [$layer getWidth]]}]
    lappend spacings $layer_name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# The port net stays at the default rule. With double width it left the
# pin in an M7 jog, and M7 allows neither a bend nor a horizontal width of
# twice the minimum (M7.AUX.3, M7.W.3).
foreach net $trunk_nets {
    if {$net ne $clock_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

set leaf_roots {}
foreach net [concat $tap_nets $gated_nets] {
    lappend leaf_roots [$net getName]
}
lappend leaf_roots pclk

# The trunk is not in the list, so the builder keeps it as placed. The
# builder's own rules are left off because repair stops on them (ODB-0445).
# Its dummy loads are left off too. With the fast corner loaded it finds no
# layout for them (CTS-0118).
clock_tree_synthesis -clk_nets $leaf_roots \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none

# The builder puts a root buffer on each tap and gate net, in series with
# the tap buffer or gate, which cost 35 ps. It is removed, so the tap or
# gate drives the first level of its tree. With the buffers kept below
# ICGx1 gates, the write-through flops were the latest sinks in their own
# run, at 373.5 ps against the limit of 350.
set root_buffers {}
foreach net [concat $tap_nets $gated_nets] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        lappend root_buffers [[lindex $loads 0] getName]
    }
}
if {[llength $root_buffers]} {
    remove_buffers {*}$root_buffers
}

# ----------------------------------------------------------------------------
# Macros on the leaves
# ----------------------------------------------------------------------------

# Leaf nets are found from the port through buffers only, so no macro lands
# behind a clock gate.
set leaf_nets {}
set visited [list $clock_net]
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $visited} {
                lappend visited $out
                lappend pending $out
            }
        } elseif {[regexp {^S?DFF|^SDF} [$master getName]]} {
            set leaf 1
        }
    }
    if {$leaf} {
        lappend leaf_nets $net
    }
}

# A macro clock pin loads 25 fF, as much as a whole leaf. Each gets its own
# buffer beside the nearest leaf buffer, fed from the same net, so it
# switches with the flops of that leaf.
set macro_buffer_cell BUFx12f_ASAP7_75t_L
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach net $leaf_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set net [add_clock_buffer clk_macro_$index $macro_buffer_cell [microns $x] [microns $y] $feed]
    $iterm connect $net
    incr index
    puts [format "  %s/%s beside %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [[$best getInst] getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Registers on upper tree nets
# ----------------------------------------------------------------------------

# The builder can hang a lone register on a long net that also feeds leaf
# buffers. In run 12 a spare pclk flop sat on such a net (BUFx8, ten loads
# over 75 um, 27 fF of wire) and saw a clock slew of 89.2 ps at TT against
# 60 ps. Each such register gets its own small buffer beside it, fed from
# the same net.
set lone_buffer_cell BUFx4_ASAP7_75t_L
set lone_index 0
foreach net [$block getNets] {
    set has_buffer 0
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
            set has_buffer 1
        } elseif {[regexp {^S?DFF|^SDF} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $iterm
        }
    }
    if {!$has_buffer || ![llength $registers]} {
        continue
    }
    # Only nets that span more than a leaf does: their pins' box is at
    # least 50 um in half perimeter (109 um in run 12's case)
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span < 50.0} {
        continue
    }
    foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        set own [add_clock_buffer clk_lone_$lone_index $lone_buffer_cell [microns $x] [microns $y] $net]
        $iterm connect $own
        puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] taken off [$net getName] behind clk_lone_$lone_index"
        incr lone_index
    }
}
puts "Registers on upper tree nets given their own buffer: $lone_index"

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

source flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement
# The SDC is read once the parasitics are in place. Its port budgets take
# their reference register's clock arrival as it stands when they are set,
# and keep it: in run 12, with the SDC read before the SPEF, the ECO read FF
# hold on the est_i paths at +4.9 ps, where sign-off and a session that read
# the SDC after the SPEF both read -7.1 ps.
read_constraints constraints/irp_func.sdc

# ----------------------------------------------------------------------------
# Macro clock feeds
# ----------------------------------------------------------------------------

# Each macro clock buffer hangs on the net above its nearest leaf buffer,
# which can leave a macro clocked well after the registers that capture its
# read data: at placement with ideal clocks the table and buffer macros'
# read paths had 20 to 77 ps of slack and their input paths 40 to 446 ps,
# and in run 25 the routed table macros were clocked up to 140 ps after
# their capture registers. Each buffer therefore moves to the net, on the
# way from its branch buffer down to its present feed, that gives the best
# of the worse of two slacks: the paths launched at the macro's clock pin and the
# paths that end at its inputs. A net's arrival is read at its driver's
# output, and the buffer's own delay and wire are taken to stay as they are.
proc pin_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc worst_setup {args} {
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

proc driver_pin_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# The branch nets keep the trunk's wide rule, which finds no room between
# the M6 straps over the macros (1.08 um pitch, 0.252 um gaps). In run 27,
# with macro clock buffers on a branch net, 9 of the 17 routed markers lay
# on clk_branch_1_0_out where it crossed buffer macro 5 to reach them. Each
# branch therefore gets a feed buffer of its own beside it, on a net of the
# default rule, and a macro clock buffer that is best fed from the top of
# its tree hangs on that net in place of the branch net. The feed's arrival
# is read before its loads join it, so its expected gain is a few ps high.
set feed_of {}
dict for {key branch_net} $branch_net_of {
    lassign [split $key ,] branch_column branch_row
    set branch [[$branch_net getFirstOutput] getInst]
    lassign [[$branch findITerm Y] getAvgXY] found branch_x branch_y
    dict set feed_of [$branch_net getName] \
        [add_clock_buffer clk_feed_${branch_column}_$branch_row $tap_cell [microns $branch_x] [microns $branch_y] $branch_net]
}
estimate_parasitics -placement

set feed_moves {}
foreach inst [$block getInsts] {
    if {![string match clk_macro_* [$inst getName]]} {
        continue
    }
    set buffer_name [$inst getName]
    set feed [[$inst findITerm A] getNet]
    set macro_pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]
    set macro_cell [get_cells -of_objects $macro_pin]
    set inputs {}
    foreach pin [get_pins -of_objects $macro_cell] {
        if {[get_property $pin direction] eq "input" && $pin ne $macro_pin
                && [get_property $pin lib_pin_name] ni {clk rclk wclk}} {
            lappend inputs $pin
        }
    }
    set read  [worst_setup -from $macro_pin]
    set write [worst_setup -to $inputs]
    set base  [pin_arrival [driver_pin_of $feed]]

    # Candidates: the present feed and every net above it up to the branch
    # net of its square
    set best_net   $feed
    set best_score [expr {min($read, $write)}]
    set best_shift 0.0
    set net $feed
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]] || [regexp {^clk_(root|branch)} [$driver_inst getName]]} {
            break
        }
        set net [[$driver_inst findITerm A] getNet]
        set top [dict exists $feed_of [$net getName]]
        if {$top} {
            set net [dict get $feed_of [$net getName]]
        }
        set shift [expr {[pin_arrival [driver_pin_of $net]] - $base}]
        set score [expr {min($read - $shift, $write + $shift)}]
        if {$score > $best_score + 1.0} {
            set best_net   $net
            set best_score $score
            set best_shift $shift
        }
        if {$top} {
            break
        }
    }
    set line [format "%s: read %.1f ps, inputs %.1f ps" [get_full_name $macro_pin] $read $write]
    if {$best_net ne $feed} {
        set a_pin [$inst findITerm A]
        $a_pin disconnect
        $a_pin connect $best_net
        lappend feed_moves $buffer_name
        append line [format ", fed from %s, %.1f ps earlier, expected %.1f ps" [$best_net getName] [expr {-$best_shift}] $best_score]
    } else {
        append line ", feed kept"
    }
    puts "Macro feed $line"
}
puts "Macro clock buffers moved to an earlier net: [llength $feed_moves]"

# A feed buffer that no macro clock buffer took is removed
dict for {branch_name feed_net} $feed_of {
    if {[$feed_net getITermCount] > 1} {
        puts "Feed buffer on $branch_name: [expr {[$feed_net getITermCount] - 1}] macro clock buffers"
        continue
    }
    set feed [[$feed_net getFirstOutput] getInst]
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $feed_net
    puts "Feed buffer on $branch_name removed, no load"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

source flow/port_balance.tcl
detailed_placement
estimate_parasitics -placement

# Insertion delay over every register and macro clock pin of a clock, at SS
proc insertion_of {clock_name} {
    set arrivals {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin_names {clk rclk wclk}
        } elseif {[regexp {^S?DFF|^SDF} [$master getName]]} {
            set pin_names CLK
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $pin_names} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_property $clocks name] eq $clock_name} {
                lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
            }
        }
    }
    return [lsort -real -index 0 $arrivals]
}

proc report_insertion {stage} {
    set lines {}
    foreach clock_name {clk pclk} {
        set arrivals [insertion_of $clock_name]
        set total 0.0
        foreach entry $arrivals {
            set total [expr {$total + [lindex $entry 0]}]
        }
        lassign [lindex $arrivals 0] minimum
        lassign [lindex $arrivals end] maximum worst
        lappend lines [format "%-5s sinks %6d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps  latest %s" \
            $clock_name [llength $arrivals] $minimum [expr {$total / [llength $arrivals]}] $maximum \
            [expr {$maximum - $minimum}] $worst]
    }
    set file [open $::reports/${stage}_insertion.txt w]
    puts $file [join $lines \n]
    close $file
    puts "Insertion delay ($stage):\n[join $lines \n]"
}

report_insertion 4_cts_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -skip_last_gasp

# Scan enable is freed for hold repair, so the shift paths between chained
# flops are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

# Hold repair may use the delay cells, which the platform's dont-use list
# bars with every *xp* cell. With two-input buffers alone it placed 16,569
# buffers in run 7, 2,767 of them behind the est_i pins, and global route
# overflowed there.
#
# The margin is that of the global-route stage, which repairs hold again on
# routed estimates. At 15 ps, 4,032 scan links within one leaf got a cell
# with 10 to 15 ps of slack.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

write_db $build/4_cts.odb

estimate_parasitics -placement
report_insertion 4_cts

set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "setup_wns_ps      %.1f" [expr {min(0.0, [worst_slack -max -scene slow])}]]
puts $summary [format "setup_tns_ps      %.1f" [total_negative_slack -max -scene slow]]
puts $summary [format "hold_worst_ss_ps  %.1f" [worst_slack -min -scene slow]]
puts $summary [format "hold_worst_ff_ps  %.1f" [worst_slack -min -scene fast]]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clk_(root|branch|tap)} $name]} {
        dict incr added trunk
    } elseif {[string match clk_macro_* $name] || [string match clk_feed_* $name]} {
        dict incr added macro_feed
    } elseif {[string match clkbuf_* $name]} {
        dict incr added leaf_tree
    } elseif {[string match hold* $name]} {
        dict incr added hold
    }
}
foreach kind {trunk macro_feed leaf_tree hold} {
    puts $summary [format "%-17s %d" buffers_$kind [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]]
}
puts $summary [format "instances_added   %d" [expr {[llength [$block getInsts]] - $instances_before}]]
puts $summary [format "runtime_min       %.1f" [expr {([clock seconds] - $start) / 60.0}]]
close $summary
puts [exec cat $reports/4_cts_summary.txt]

report_clock_skew -scenes slow > $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $reports/4_cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/4_cts_hold_paths.rpt

check_constraints $reports/4_cts_check_setup.txt

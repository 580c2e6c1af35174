# ============================================================================
# port_balance.tcl
# Port register clock arrivals drawn to the mean
# ============================================================================

# Arrivals are read with the procedures that the SDC sources for its port
# budgets, so the SDC must have been read after ::clock_tree_built was set,
# and placement parasitics estimated.
if {![info exists ::clock_tree_built] || !$::clock_tree_built || [info commands ::clock_arrival::measure] eq ""} {
    error "port_balance.tcl needs the SDC read with ::clock_tree_built set"
}

set balance_start [clock seconds]
set block         [ord::get_db_block]
set db            [ord::get_db]
set port_band     30.0
set port_limit    50.0
set scene_labels  {slow SS fast FF}

# ----------------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------------

# Midway between early and late at each scene, in ps, as the port budgets
# take it. The search is brought up to date first, because the path
# iterator reads only what the last search stored.
proc clock_arrival_ps {pin} {
    worst_slack -max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict map {scene time} [dict get $times clk] {expr {$time * 1e12}}]
}

proc mean_offset {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get [clock_arrival_ps $pin] slow]}]
    }
    return [expr {$total / [llength $pins] - [dict get $::port_means slow]}]
}

# Every register of clk with its arrival, and the mean
proc measure_clock_arrivals {} {
    lassign [::clock_arrival::measure clk] name pins means
    set ::port_means [dict map {scene time} $means {expr {$time * 1e12}}]
    set ::clock_arrivals {}
    dict for {pin scenes} $pins {
        dict set ::clock_arrivals [get_full_name $pin] [dict map {scene time} $scenes {expr {$time * 1e12}}]
    }
}

# Count, mean, worst offset and registers over the band and the limit
proc report_port_arrivals {stage} {
    dict for {scene mean} $::port_means {
        set worst 0.0
        set worst_name ""
        set over_band 0
        set over_limit 0
        foreach name $::port_registers {
            set offset [expr {[dict get $::clock_arrivals $name $scene] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
            incr over_band  [expr {abs($offset) > $::port_band}]
            incr over_limit [expr {abs($offset) > $::port_limit}]
        }
        set label [expr {[dict exists $::scene_labels $scene] ? [dict get $::scene_labels $scene] : $scene}]
        puts [format "Port registers %-6s %s  %4d  mean %5.1f ps  worst %+5.1f ps at %s  over %.0f ps %3d  over %.0f ps %3d" \
            $stage $label [llength $::port_registers] $mean $worst $worst_name \
            $::port_band $over_band $::port_limit $over_limit]
    }
}

# ----------------------------------------------------------------------------
# Tree edits
# ----------------------------------------------------------------------------

# Pin lookups between the timer and the database
proc db_pin {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The estimator keeps the old wire of a net whose pins change until it is
# asked again, so both nets are estimated before the next timing query.
proc reconnect {iterms net} {
    set nets [list $net]
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    foreach changed [lsort -unique $nets] {
        est::estimate_parasitic_net [get_nets [$changed getName]]
    }
}

proc add_port_buffer {master_name feed iterms location} {
    while {[$::block findInst clk_port_$::port_buffer_index] ne "NULL"} {
        incr ::port_buffer_index
    }
    set name clk_port_$::port_buffer_index
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    lassign $location x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    reconnect [list [$inst findITerm A]] $feed
    reconnect $iterms $net
    incr ::buffers_added
    return $inst
}

# The clock gate above a net, named by its enables, or free below the taps
proc gate_of {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return "[[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]"
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Change counts
set port_buffer_index 0
set buffers_added     0
set pins_moved        0

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

measure_clock_arrivals

# Resets are bounded by set_max_delay and the test controls are held by
# case analysis, so neither starts a port path. The chain ends on scan_in
# and scan_out do count, because the functional SDC budgets those ports.
set sources {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n presetn scan_en scan_mode}} {
        lappend sources $port
    }
}

# Registers of clk reached from the sources or reaching an output
set clock_pin_of {}
dict for {name scenes} $clock_arrivals {
    dict set clock_pin_of [regsub {/[^/]*$} $name {}] $name
}
set matched {}
foreach pin [concat [get_fanout -from $sources -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set register [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $register]} {
        dict set matched [dict get $clock_pin_of $register] 1
    }
}
set port_registers [lsort [dict keys $matched]]
report_port_arrivals before

# ----------------------------------------------------------------------------
# Early registers
# ----------------------------------------------------------------------------

# Early port registers are grouped by leaf, and a group takes over the
# clock pins of its registers.
set early       {}
set early_loads {}
foreach name $port_registers {
    if {[dict get $clock_arrivals $name slow] - [dict get $port_means slow] < -$port_band} {
        set iterm [db_pin $name]
        dict lappend early [$iterm getNet] $name
        dict lappend early_loads [$iterm getNet] $iterm
    }
}

# A small gate clone can hold nothing but early port registers, in a leaf
# or two of one or two registers each. Where every load of a net is such a
# whole leaf, the group moves up to that net and takes the leaf buffers
# instead, so the leaves share one delay.
set lifted 1
while {$lifted} {
    set lifted 0
    foreach net [dict keys $early] {
        if {![dict exists $early $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {[$parent getNonDefaultRule] ne "NULL" || [$parent getFirstOutput] eq "NULL"} {
            continue
        }
        set children {}
        foreach iterm [input_pins $parent] {
            set inst [$iterm getInst]
            set output "NULL"
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
            }
            if {$output eq "NULL" || ![dict exists $early $output]
                    || [llength [dict get $early_loads $output]] != [llength [input_pins $output]]} {
                set children {}
                break
            }
            lappend children $output
        }
        foreach child $children {
            dict lappend early $parent {*}[dict get $early $child]
            dict lappend early_loads $parent [[[$child getFirstOutput] getInst] findITerm A]
            dict unset early $child
            dict unset early_loads $child
            set lifted 1
        }
    }
}

# Each group gets buffers in series until it lies within half the band of
# the mean, or a further stage would not bring it closer. The other half
# is left for routing, and the launch paths of these registers lose no
# more setup slack than that.
set target [expr {-$port_band / 2}]
dict for {net names} $early {
    set pins [lmap name $names {get_pins $name}]
    set loads [dict get $early_loads $net]
    set master_name [expr {[llength $loads] > 8 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set before [mean_offset $pins]
    set offset $before
    set feed $net
    set stages {}
    while {[llength $stages] < 4} {
        set inst [add_port_buffer $master_name $feed $loads [centre_of $loads]]
        lappend stages [$inst getName]
        set feed [[$inst findITerm Y] getNet]
        set last $offset
        set offset [mean_offset $pins]
        if {$target - $offset < ($offset - $last) / 2} {
            break
        }
    }
    puts [format "  delay  %-52s %2d registers  %d x %s  %+5.1f -> %+5.1f ps  %s" \
        [$net getName] [llength $names] [llength $stages] $master_name $before $offset [join $stages ,]]
}

# ----------------------------------------------------------------------------
# Late registers
# ----------------------------------------------------------------------------

# Leaves of clk with their sinks
set leaves      {}
set leaf_points {}
dict for {name scenes} $clock_arrivals {
    set iterm [db_pin $name]
    dict lappend leaves [$iterm getNet] $name
    dict lappend leaf_points [$iterm getNet] [lrange [$iterm getAvgXY] 1 2]
}

# A late register moves to a leaf of its own gate that has a sink within
# 15 um of it, holds fewer than 20 sinks and arrives within half the band
# of the mean.
set gates {}
set split {}
set reach [ord::microns_to_dbu 15.0]
foreach name $port_registers {
    set offset [expr {[dict get $clock_arrivals $name slow] - [dict get $port_means slow]}]
    if {$offset <= $port_band} {
        continue
    }
    set iterm [db_pin $name]
    set leaf [$iterm getNet]
    set gate [gate_of $leaf]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_offset $port_band
    dict for {net names} $leaves {
        if {$net eq $leaf || [llength $names] >= 20} {
            continue
        }
        set near 0
        foreach point [dict get $leaf_points $net] {
            lassign $point other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        if {![dict exists $gates $net]} {
            dict set gates $net [gate_of $net]
        }
        if {[dict get $gates $net] ne $gate} {
            continue
        }
        set leaf_offset [mean_offset [list [get_pins [lindex $names 0]]]]
        if {abs($leaf_offset) <= $port_band / 2 && abs($leaf_offset) < abs($best_offset)} {
            set best $net
            set best_offset $leaf_offset
        }
    }
    if {$best eq ""} {
        dict lappend split $leaf $name
        continue
    }
    reconnect [list $iterm] $best
    dict lappend leaves $best $name
    dict lappend leaf_points $best [list $x $y]
    incr pins_moved
    puts [format "  move   %-52s to %s  %+5.1f -> %+5.1f ps" $name [$best getName] $offset \
        [mean_offset [list [get_pins $name]]]]
}

# Late registers with no such leaf go to a buffer of their own, fed from
# the net up to three levels above the leaf whose arrival, with the delay
# of the leaf stage added, is nearest the mean. The buffer is placed at the
# tree buffer that it bypasses, to add no wire to the feeding net. The
# climb stops at a clock gate, and trunk nets, which carry a non-default
# rule, are never tapped.
dict for {leaf names} $split {
    set pins [lmap name $names {get_pins $name}]
    set iterms [lmap name $names {db_pin $name}]
    set before [mean_offset $pins]
    set driver [$leaf getFirstOutput]
    set best ""
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set entry [[$driver getInst] findITerm A]
        set stage [expr {$before + [dict get $port_means slow] - [dict get [clock_arrival_ps [sta_pin $entry]] slow]}]
        set best_offset $before
        for {set level 0} {$level < 3} {incr level} {
            set net [$entry getNet]
            if {[$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
                break
            }
            set estimate [expr {[dict get [clock_arrival_ps [sta_pin $entry]] slow] + $stage \
                                - [dict get $port_means slow]}]
            if {abs($estimate) < abs($best_offset)} {
                set best $net
                set best_entry $entry
                set best_offset $estimate
            }
            set upper [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$upper getMaster] getName]]} {
                break
            }
            set entry [$upper findITerm A]
        }
    }
    if {$best eq ""} {
        puts [format "  late   %-52s %2d registers  %+5.1f ps, no earlier net in reach" \
            [$leaf getName] [llength $names] $before]
        continue
    }
    set inst [add_port_buffer BUFx4_ASAP7_75t_L $best $iterms [centre_of [list $best_entry]]]
    puts [format "  split  %-52s %2d registers  from %s  %+5.1f -> %+5.1f ps  %s" [$leaf getName] \
        [llength $names] [$best getName] $before [mean_offset $pins] [$inst getName]]
}

# ----------------------------------------------------------------------------
# Legal placement and figures
# ----------------------------------------------------------------------------

if {$buffers_added} {
    detailed_placement
    estimate_parasitics -placement
}

measure_clock_arrivals
report_port_arrivals after
puts [format "Port balance: %d buffers added, %d clock pins moved, %.1f min" \
    $buffers_added $pins_moved [expr {([clock seconds] - $balance_start) / 60.0}]]

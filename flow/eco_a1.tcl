# ============================================================================
# eco_a1.tcl
# Metal-only respin A1 from spare cells
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

set base build/irp
if {[info exists ::env(A0_BUILD)]} {
    set base $::env(A0_BUILD)
}
read_db $base/6_final.odb
set ::clock_tree_built 1
load_fast_corner
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Both changes by default. IRP_A1_CHANGES names one of them for its own
# proof against the RTL with that patch alone, and IRP_A1_LOGIC_ONLY then
# stops the stage once the connections are made, before routing.
set a1_changes {A B}
if {[info exists ::env(IRP_A1_CHANGES)]} {
    set a1_changes $::env(IRP_A1_CHANGES)
}
foreach change $a1_changes {
    if {$change ni {A B}} {
        error "IRP_A1_CHANGES holds $change; the changes are A and B"
    }
}
set logic_only [expr {[info exists ::env(IRP_A1_LOGIC_ONLY)] && $::env(IRP_A1_LOGIC_ONLY)}]

# Place, orientation and master of every cell of A0
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The stored global route registers callbacks that need an open incremental
# route before the first connection changes (as in eco.tcl).
global_route -start_incremental

# ============================================================================
# Netlist tracing
# ============================================================================

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_source {inst} {
    return [expr {[is_register $inst] || [string match TIE* [[$inst getMaster] getName]]}]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in $::base/6_final.odb"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
        error "no driven net $name in $::base/6_final.odb"
    }
    return $net
}

# Nets of the combinational cone behind a net, up to registers, ports and ties
proc cone_nets {net} {
    set seen {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set name [$current getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name $current
        set driver [driver_of $current]
        if {$driver eq "NULL" || [is_source [$driver getInst]]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return $seen
}

# Source nets of a cone, each with its register, tie or "port"
proc cone_sources {net} {
    set sources {}
    dict for {name current} [cone_nets $net] {
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            dict set sources $name port
        } elseif {[is_source [$driver getInst]]} {
            dict set sources $name [[$driver getInst] getName]
        }
    }
    return $sources
}

# Liberty function of an output pin, in Tcl expression syntax
set functions {}
proc cell_function {master pin} {
    global functions
    if {![dict exists $functions $master/$pin]} {
        set cell [lindex [get_lib_cells */$master] 0]
        if {$cell eq ""} {
            error "no Liberty cell $master"
        }
        set function [[$cell find_liberty_port $pin] function]
        if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
            error "the function $function of $master/$pin is not understood"
        }
        dict set functions $master/$pin [string map {* && + ||} $function]
    }
    return [dict get $functions $master/$pin]
}

# Value of a net for given values of its cone's source nets
proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_source [$driver getInst]]} {
        error "net $name is a source without a value"
    }
    set inst [$driver getInst]
    set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set pins {}
    foreach pin [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        dict set pins $pin [net_value [[$inst findITerm $pin] getNet] $values]
    }
    return [expr [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $pins &]}] ? 1 : 0]
}

# Truth table over a list of source nets, the first one as the lowest bit
proc truth_table {net sources} {
    set table ""
    for {set row 0} {$row < (1 << [llength $sources])} {incr row} {
        set values {}
        set bit 0
        foreach source $sources {
            dict set values $source [expr {($row >> $bit) & 1}]
            incr bit
        }
        append table [net_value $net $values]
    }
    return $table
}

# Truth table of a rule given as a lambda over the source values, in the
# order of truth_table
proc expected_table {count rule} {
    set table ""
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set bits {}
        for {set bit 0} {$bit < $count} {incr bit} {
            lappend bits [expr {($row >> $bit) & 1}]
        }
        append table [expr {[apply $rule {*}$bits] ? 1 : 0}]
    }
    return $table
}

# The net that a buffer tree starts from
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Every net that carries a signal through buffers and inverters, with its
# polarity. Hold buffers are left out, since their delay belongs to the
# paths that they were placed for.
proc signal_copies {net {polarity 1}} {
    set copies [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set next $polarity
        } elseif {[regexp {^INV} $master]} {
            set next [expr {!$polarity}]
        } else {
            continue
        }
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend copies {*}[signal_copies [$output getNet] $next]
        }
    }
    return $copies
}

# ============================================================================
# Spare cells
# ============================================================================

# A logic spare is free while all its inputs sit on a tie net and its output
# drives nothing. A spare flop is free while its D input is tied.
proc is_free {inst} {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin ne "D"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    if {![is_register $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set spares {}
set group_points {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> group kind index]} {
        continue
    }
    dict lappend group_points $group [centre_of $inst]
    if {![is_free $inst]} {
        continue
    }
    dict lappend spares $group/$kind $inst
}
set group_centres {}
dict for {group points} $group_points {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set group_centres $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts "ECO: [dict size $group_centres] spare groups"

# The group nearest the anchor cells that still holds every kind needed
proc nearest_group {anchors needs} {
    global group_centres spares
    set best ""
    set best_distance {}
    dict for {group centre} $group_centres {
        set enough 1
        foreach {kind count} $needs {
            if {![dict exists $spares $group/$kind] || [llength [dict get $spares $group/$kind]] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set sum 0.0
        foreach anchor $anchors {
            set sum [expr {$sum + [distance $centre [centre_of $anchor]]}]
        }
        if {$best eq "" || $sum < $best_distance} {
            set best $group
            set best_distance $sum
        }
    }
    if {$best eq ""} {
        error "no spare group holds $needs"
    }
    return $best
}

set used {}
proc take_spare {change group kind} {
    global spares used
    set free [dict get $spares $group/$kind]
    set inst [lindex $free 0]
    dict set spares $group/$kind [lrange $free 1 end]
    lappend used [list $change spare [$inst getName]]
    return $inst
}

# ============================================================================
# Connection changes
# ============================================================================

# Every net whose pins change loses its wires before routing
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

# Spare logic cells are dont_touch, which also locks their pins. The flag is
# lifted for the change and set again, so the cells keep it as in A0.
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $locked
}

proc new_output {inst name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [output_of $inst] connect $net
    $inst setDoNotTouch $locked
    touch $net
    return $net
}

# The copy of a signal, in the given polarity, whose driver is nearest to a
# spare group. Without such a copy a spare inverter makes one.
proc signal_near {change net polarity group {name ""}} {
    set centre [dict get $::group_centres $group]
    set best ""
    set best_distance {}
    foreach copy [signal_copies [tree_root $net]] {
        lassign $copy candidate candidate_polarity
        if {$candidate_polarity != $polarity} {
            continue
        }
        set here [centre_of [[driver_of $candidate] getInst]]
        if {$best eq "" || [distance $here $centre] < $best_distance} {
            set best $candidate
            set best_distance [distance $here $centre]
        }
    }
    if {$best ne ""} {
        return $best
    }
    set source [signal_near $change $net [expr {!$polarity}] $group]
    set inverter [take_spare $change $group INV]
    connect_pin $inverter A $source
    return [new_output $inverter $name]
}

proc target_pin {change inst pin} {
    lappend ::used [list $change target "[$inst getName] $pin"]
}

# ============================================================================
# Change A: tie rule and direct neighbours
# ============================================================================

if {"A" in $a1_changes} {
    # The final compare node is the kept module u_tie_final, flattened into
    # cells named after it. Its inputs are the nets that its cells read from
    # outside.
    set node_cells {}
    set node_inputs {}
    foreach inst [$block getInsts] {
        if {[string match {u_sel.u_tie_final/*} [$inst getName]]} {
            lappend node_cells $inst
        }
    }
    if {![llength $node_cells]} {
        error "no cells of u_sel.u_tie_final in $base/6_final.odb"
    }
    foreach inst $node_cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "NULL" && [lsearch -exact $node_cells [$driver getInst]] >= 0} {
                continue
            }
            dict lappend node_inputs [[$iterm getNet] getName] $iterm
        }
    }

    # The non-minimal valid bit is the chain's last valid net
    set valid_nets [lsearch -all -inline -glob [dict keys $node_inputs] {u_sel.chain_valid\\\[*\\\]}]
    if {[llength $valid_nets] != 1} {
        error "u_tie_final reads [llength $valid_nets] chain_valid nets, expected one"
    }
    set nonmin_valid [find_net [lindex $valid_nets 0]]

    # The port order of the final node selects among the b_port_lower_q flops of
    # the final pairs, which no other input of the node reads.
    proc port_flops {net} {
        return [lsearch -all -inline -glob [dict values [cone_sources $net]] {u_sel.b_port_lower_q*}]
    }
    set port_order {}
    dict for {name iterms} $node_inputs {
        set own [port_flops [$block findNet $name]]
        dict for {other other_iterms} $node_inputs {
            if {$other ne $name} {
                foreach flop [port_flops [$block findNet $other]] {
                    set own [lsearch -all -inline -exact -not $own $flop]
                }
            }
        }
        if {[llength $own]} {
            lappend port_order $name
        }
    }
    if {[llength $port_order] != 1} {
        error "found [llength $port_order] port order inputs of u_tie_final: $port_order"
    }
    set port_order [lindex $port_order 0]

    set hops_flop [find_inst {u_sel.b_hops_q\[1\]_reg}]
    set hops_low [[$hops_flop findITerm QN] getNet]

    puts "ECO: change A reads $port_order as the port order and [$nonmin_valid getName] as the valid bit"

    # A table route has HOPS 1 or 2, so HOPS[1] low marks a direct neighbour.
    # offered = valid & HOPS[1] = NOR2(!valid, !HOPS[1]).
    set anchors [list $hops_flop {*}$node_cells]
    set group_a [nearest_group $anchors {NOR2 1 INV 1}]
    set offered_gate [take_spare A $group_a NOR2]
    connect_pin $offered_gate A [signal_near A $nonmin_valid 0 $group_a a1_nonmin_valid_n]
    connect_pin $offered_gate B [signal_near A $hops_low 1 $group_a a1_hops_high_n]
    set offered [new_output $offered_gate a1_nonmin_offered]

    foreach iterm [dict get $node_inputs [$nonmin_valid getName]] {
        target_pin A [$iterm getInst] [[$iterm getMTerm] getName]
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $offered
    }

    # The port order term goes to the nearest spare tie-low net
    set order_pins [dict get $node_inputs $port_order]
    set here [centre_of [[lindex $order_pins 0] getInst]]
    set tie_low ""
    foreach inst [$block getInsts] {
        if {[string match spare_*_tie_* [$inst getName]]
                && ($tie_low eq "" || [distance [centre_of $inst] $here] < [distance [centre_of $tie_low] $here])} {
            set tie_low $inst
        }
    }
    lappend used [list A tie [$tie_low getName]]
    foreach iterm $order_pins {
        target_pin A [$iterm getInst] [[$iterm getMTerm] getName]
        connect_pin [$iterm getInst] [[$iterm getMTerm] getName] [[output_of $tie_low] getNet]
    }

    puts "ECO: change A uses group $group_a and [$tie_low getName]"
}

# ============================================================================
# Change B: sticky parity flag in STATUS[3]
# ============================================================================

if {"B" in $a1_changes} {
    set parity_error [find_net u_regs.parity_error]
    set status_write [find_net u_regs.status_write]
    set wdata_low    [[[find_inst {reg_wdata\[3\]_reg}] findITerm QN] getNet]
    set sticky_flop  [find_inst {u_regs.status_sticky\[0\]_reg}]
    set read_flop    [find_inst {reg_rdata\[3\]_reg}]

    # Synchronized core reset, as the other sticky bits take it: low in scan
    # mode follows rst_n, otherwise the last synchronizer stage. The net sought
    # is high while the core is in reset.
    set delayed_low [[[find_inst u_rst_core.delayed_reg] findITerm QN] getNet]
    set reset_sources [list scan_mode rst_n [$delayed_low getName]]
    set reset_table [expected_table 3 {{scan rst delayed_low} {expr {$scan ? !$rst : $delayed_low}}}]
    set core_reset ""
    dict for {name net} [cone_nets [[$sticky_flop findITerm D] getNet]] {
        if {[lsort [dict keys [cone_sources $net]]] eq [lsort $reset_sources]
                && [truth_table $net $reset_sources] eq $reset_table} {
            set core_reset [tree_root $net]
            break
        }
    }
    if {$core_reset eq ""} {
        error "no net in the cone of [$sticky_flop getName] carries the synchronized core reset"
    }

    # STATUS decode: one net of the strobe's cone, or the AND of two, that
    # reads only reg_addr registers and matches word 0x014 (address bits 11 to
    # 2) on every address. A net that is low for STATUS counts as well, since
    # synthesis may end the decode in an OR that the strobe's NOR inverts.
    set address_sources {}
    dict for {name net} [cone_nets $status_write] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^reg_addr\\\[(\d+)\\\]_reg$} [[$driver getInst] getName] -> bit]} {
            continue
        }
        lappend address_sources $name
        set address_bit($name) $bit
        set address_inverted($name) [expr {[[$driver getMTerm] getName] eq "QN"}]
    }
    set address_bits [lsort -integer [lmap source $address_sources {set address_bit($source)}]]
    if {$address_bits ne {2 3 4 5 6 7 8 9 10 11}} {
        error "the status write strobe reads address bits {$address_bits}, expected 2 to 11"
    }

    set status_word 0x014
    set status_table ""
    for {set row 0} {$row < (1 << [llength $address_sources])} {incr row} {
        set word 0
        set position 0
        foreach source $address_sources {
            set level [expr {(($row >> $position) & 1) ^ $address_inverted($source)}]
            set word [expr {$word | ($level << ($address_bit($source) - 2))}]
            incr position
        }
        append status_table [expr {$word == $status_word}]
    }
    set status_value [expr "0b$status_table"]

    # Each address-only net in both polarities, with its table as an integer
    set literals {}
    dict for {name net} [cone_nets $status_write] {
        set registers [dict values [cone_sources $net]]
        if {[llength [lsearch -all -inline -glob -not $registers {reg_addr\\\[*\\\]_reg}]]} {
            continue
        }
        set table [truth_table $net $address_sources]
        lappend literals [list $net 1 [expr "0b$table"]]
        lappend literals [list $net 0 [expr "0b[string map {0 1 1 0} $table]"]]
    }

    set decode {}
    foreach literal $literals {
        if {[lindex $literal 2] == $status_value} {
            set decode [list [lrange $literal 0 1]]
            break
        }
    }
    for {set i 0} {$i < [llength $literals] && ![llength $decode]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $literals]} {incr j} {
            if {([lindex $literals $i 2] & [lindex $literals $j 2]) == $status_value} {
                set decode [list [lrange [lindex $literals $i] 0 1] [lrange [lindex $literals $j] 0 1]]
                break
            }
        }
    }
    if {![llength $decode]} {
        error "no net of the status write strobe's cone, nor the AND of two, decodes STATUS (word [format 0x%03x $status_word])"
    }
    set decode_names {}
    foreach term $decode {
        lassign $term net polarity
        lappend decode_names "[$net getName] ([expr {$polarity ? "high" : "low"}] for STATUS)"
    }
    puts "ECO: change B decodes STATUS from [join $decode_names { and }]"

    # Read data bit 3 is D = !(mux_n | idle), where idle is low only for a read
    # out of reset and mux_n is the inverted read multiplexer. An AOI21 takes
    # idle on B and mux_n as A1 & A2, a NOR2 takes them on either input. The
    # flag enters on one mux_n pin as that pin & !(status & flag).
    set read_gate [[driver_of [tree_root [[$read_flop findITerm D] getNet]]] getInst]
    set read_master [[$read_gate getMaster] getName]
    if {[string match AOI21* $read_master]} {
        set idle_pins {B}
    } elseif {[string match NOR2* $read_master]} {
        set idle_pins {A B}
    } else {
        error "read data bit 3 comes from $read_master, expected AOI21 or NOR2"
    }
    set request_low [[[find_inst reg_req_reg] findITerm QN] getNet]
    set write_low   [[[find_inst reg_write_reg] findITerm QN] getNet]
    set read_sources [list scan_mode rst_n [$delayed_low getName] [$request_low getName] [$write_low getName]]
    set idle_table [expected_table 5 {{scan rst delayed_low request_low write_low}
        {expr {!(!$request_low && $write_low && ($scan ? $rst : !$delayed_low))}}}]
    set idle_pin ""
    foreach pin $idle_pins {
        set net [[$read_gate findITerm $pin] getNet]
        if {[lsort [dict keys [cone_sources $net]]] eq [lsort $read_sources]
                && [truth_table $net $read_sources] eq $idle_table} {
            set idle_pin $pin
            break
        }
    }
    if {$idle_pin eq ""} {
        error "no input of [$read_gate getName] ([join $idle_pins {, }]) is the inverted read strobe"
    }
    if {[string match AOI21* $read_master]} {
        set mux_pin A2
    } else {
        set mux_pin [dict get {A B B A} $idle_pin]
    }
    set read_mux [[$read_gate findITerm $mux_pin] getNet]

    puts "ECO: change B reads [$core_reset getName] as the core reset and [$read_gate getName]/$mux_pin as the read multiplexer"

    # A single decode net that is low for STATUS is s below already, and
    # takes no NAND2.
    set decode_low [expr {[llength $decode] == 1 && [lindex $decode 0 1] == 0}]

    # Spare flop on clk, already on a scan chain, and its logic:
    #   t      = AOI21(write, wdata[3], !flag)   flag and not cleared
    #   v      = NOR2(parity_error, t)
    #   D      = NOR2(reset, v)                  set wins over clear
    #   s      = NAND2(decode)                   not STATUS
    #   w      = OAI21(s, !flag, mux_n)
    #   mux_n' = INV(w)
    #
    # Where mux_n is an AND of the multiplexer's terms (through buffers) and
    # feeds nothing but the read gate, gating one term with (s | !flag)
    # gives the same mux_n', since (s | !flag) & AND(terms) is the AND with
    # one term gated. The OAI21 and INV therefore go on the term with the
    # most setup slack at SS, from the spare group nearest its AND gate. In run 28 they stood between
    # mux_n and the read gate, on a path with +21.3 ps in A0, and read data
    # bit 3 missed setup by 91 ps (group 48, its inverter driving 21.1 fF)
    # and by 26 ps (group 03 beside the read gate). Otherwise they stay on
    # mux_n, from the group nearest the read gate.
    set gate_inst $read_gate
    set gate_pin  $mux_pin
    set gated_net $read_mux
    set mux_root [tree_root $read_mux]
    set mux_and [[driver_of $mux_root] getInst]
    # Loads of mux_n through buffers, other than buffers
    set mux_loads {}
    set nets [list $mux_root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend mux_loads $iterm
            }
        }
    }
    if {[regexp {^AND[2-5]x} [[$mux_and getMaster] getName]] && [llength $mux_loads] == 1
            && [[lindex $mux_loads 0] getInst] eq $read_gate} {
        read_spef -corner slow $base/5_fix.spef
        read_spef -corner fast $base/5_fix.spef
        read_constraints constraints/irp_func.sdc
        set best_slack {}
        foreach iterm [$mux_and getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            set slack [get_property [get_pins "[$mux_and getName]/$pin_name"] slack_max]
            puts [format "ECO: change B term %s/%s has %.1f ps of setup slack" [$mux_and getName] $pin_name $slack]
            if {$best_slack eq "" || $slack > $best_slack} {
                set best_slack $slack
                set gate_inst  $mux_and
                set gate_pin   $pin_name
                set gated_net  [$iterm getNet]
            }
        }
    }
    set read_needs {OAI21 1 INV 1}
    set group_r [nearest_group [list $gate_inst] $read_needs]
    set read_gate_b   [take_spare B $group_r OAI21]
    set read_inverter [take_spare B $group_r INV]

    # The decode NAND2 and the flag with its next-state logic come from the
    # group nearest the read gate and the flag's sources. In run 28 a NAND2
    # beside the read path's gates loaded the STATUS decode nets, which
    # also decode the credit registers' writes, and those writes missed by
    # up to 156 ps at SS.
    set needs {clk_flop 1 AOI21 1 NOR2 2}
    if {!$decode_low} {
        lappend needs NAND2 1
    }
    set anchors [list $read_gate [[driver_of $parity_error] getInst] [[driver_of $status_write] getInst] $sticky_flop]
    set group_b [nearest_group $anchors $needs]
    if {!$decode_low} {
        set decode_gate [take_spare B $group_b NAND2]
    }
    set flag_flop [take_spare B $group_b clk_flop]
    set flag_low [[$flag_flop findITerm QN] getNet]
    if {[$flag_flop findITerm SI] eq "NULL" || [[[$flag_flop findITerm SI] getNet] getName] eq [$flag_low getName]} {
        error "spare flop [$flag_flop getName] is not on a scan chain"
    }

    set kept_gate [take_spare B $group_b AOI21]
    connect_pin $kept_gate A1 [signal_near B $status_write 1 $group_b]
    connect_pin $kept_gate A2 [signal_near B $wdata_low 0 $group_b a1_wdata3]
    connect_pin $kept_gate B $flag_low
    set kept [new_output $kept_gate a1_parity_kept]

    set next_gate [take_spare B $group_b NOR2]
    connect_pin $next_gate A [signal_near B $parity_error 1 $group_b]
    connect_pin $next_gate B $kept
    set next_low [new_output $next_gate a1_parity_next_n]

    set reset_gate [take_spare B $group_b NOR2]
    connect_pin $reset_gate A [signal_near B $core_reset 1 $group_b]
    connect_pin $reset_gate B $next_low
    connect_pin $flag_flop D [new_output $reset_gate a1_parity_next]

    if {$decode_low} {
        set not_status [signal_near B [lindex $decode 0 0] 1 $group_b]
    } else {
        # A single decode net goes to both inputs
        foreach pin {A B} term [lrange [concat $decode $decode] 0 1] {
            lassign $term net polarity
            connect_pin $decode_gate $pin [signal_near B $net $polarity $group_b a1_decode_$pin]
        }
        set not_status [new_output $decode_gate a1_not_status]
    }

    connect_pin $read_gate_b A1 $not_status
    connect_pin $read_gate_b A2 $flag_low
    connect_pin $read_gate_b B $gated_net
    set read_low [new_output $read_gate_b a1_status3_n]

    connect_pin $read_inverter A $read_low
    target_pin B $gate_inst $gate_pin
    connect_pin $gate_inst $gate_pin [new_output $read_inverter a1_status3_mux]

    puts "ECO: change B uses group $group_b for the flag ([$flag_flop getName]) and group $group_r for the gate on [$gate_inst getName]/$gate_pin"
}

set file [open $build/eco_a1_cells.txt w]
foreach entry $used {
    puts $file [join $entry "  "]
}
close $file

if {$logic_only} {
    write_db      $build/5_logic.odb
    write_verilog $build/5_logic.v
    puts "ECO: changes $a1_changes connected, written to $build/5_logic.odb before routing"
    exit
}

# ============================================================================
# Routing
# ============================================================================

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $touched
puts "ECO: [llength $used] cells and pins, [dict size $touched] nets to route again"

set congestion $reports/eco_a1_congestion.rpt
file delete $congestion
utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $congestion -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no final congestion report from the incremental global route"
}
if {$overflow > 0} {
    error "the incremental global route overflows by $overflow, see $congestion"
}

set drc_report $reports/eco_a1_drc.rpt
file delete $drc_report

# The router reuses the access points stored with A0's routing, which saves
# the 25 minutes that their analysis took at four threads. Stored wires
# that end on a router window edge without access stop it (DRT-1231) on
# untouched nets, so those nets lose their wires first. A pin that still
# stops it costs its net's wires and another attempt, at most ten.
source flow/window_edges.tcl
set edge_nets [window_edge_nets $block]
destroy_wires $edge_nets
puts "ECO: [dict size $edge_nets] nets end on a router window edge without access and lose their wires"

set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 30 -no_pin_access]
source flow/route_markers.tcl
set route_start [clock seconds]
route_attempts $route_arguments

# In run 16 the route left one M6 spacing marker between a signal wire and
# a VSS strap after its sixth iteration. The router now goes on to
# iteration 30 while markers remain (a late iteration works only on the
# tiles with markers), and the nets that its markers still name lose their
# wires and are routed again, two rounds at most; only metal and vias
# change.
set violations [marker_count $drc_report]
set marker_rounds 0
while {$violations > 0 && $marker_rounds < 2} {
    incr marker_rounds
    set marked [marker_nets $block $drc_report]
    destroy_wires $marked
    puts "ECO: marker round $marker_rounds, $violations markers, [dict size $marked] nets lose their wires: [dict keys $marked]"
    file delete $drc_report
    route_attempts $route_arguments
    set violations [marker_count $drc_report]
}
set route_seconds [expr {[clock seconds] - $route_start}]

if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
set antennas [check_antennas -report_file $reports/eco_a1_antennas.rpt]

# ----------------------------------------------------------------------------
# Placement against A0
# ----------------------------------------------------------------------------

check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $placed $name]} {
        lappend changed "$name added"
    } elseif {[dict get $placed $name] ne $now} {
        lappend changed "$name [dict get $placed $name] -> $now"
    }
}
if {[llength [$block getInsts]] != [dict size $placed]} {
    lappend changed "[expr {[dict size $placed] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "cells changed against A0:\n[join $changed \n]"
}

# Written before extraction, which drops the router's patches
# ('signoff help layout'). In run 13 the final database, DEF and GDS were
# written after extraction, and sign-off found 38,000 routing markers and
# wires missing from the GDS, so they are written first as well.
write_db $build/5_route.odb

# ----------------------------------------------------------------------------
# Final database, netlists, DEF and GDS
# ----------------------------------------------------------------------------

# The fill of A0 stays, since no cell moves
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/6_grid_$net.rpt} message]} {
        error "$net grid has unconnected parts: $message"
    }
}

write_db      $build/6_final.odb
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_def     $build/6_final.def

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(IRP_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macros {fakeregfile_128x64 fakeram_256x128}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set command [list $::env(PYTHON_EXE) flow/gds.py \
    --def $build/6_final.def --top [$block getName] \
    --tech $platform/KLayout/asap7.lyt --out $build/6_final.gds]
foreach lef $lefs {
    lappend command --lef $lef
}
foreach gds $gds_files {
    lappend command --gds $gds
}
foreach macro $macros {
    lappend command --allow-empty $macro
}
puts [exec {*}$command 2>@1]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef
# The SDC is read once the parasitics are in place. Its port budgets take
# their reference register's clock arrival as it stands when they are set,
# and keep it: in run 12, with the SDC read before the SPEF, the ECO read FF
# hold on the est_i paths at +4.9 ps, where sign-off and a session that read
# the SDC after the SPEF both read -7.1 ps.
read_constraints constraints/irp_func.sdc
set timing [format "setup %7.1f ps  tns %10.1f ps  hold ss %6.1f ps  hold ff %6.1f ps" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
puts "ECO: $timing"

# Worst paths through the new nets of each change
foreach {report nets} {
    eco_a1_change_a a1_nonmin_offered
    eco_a1_flag     a1_parity_next
    eco_a1_status3  a1_status3_mux
} {
    report_checks -path_delay max -scenes slow -through [get_nets $nets] -fields {slew cap fanout} > $reports/$report.rpt
    report_checks -path_delay min -scenes fast -through [get_nets $nets] >> $reports/$report.rpt
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $reports/eco_a1_summary.txt w]
puts $summary $timing
puts $summary "change_a_cells    [llength [lsearch -all -index 0 -exact [lsearch -all -inline -index 1 -not -exact $used target] A]]"
puts $summary "change_b_cells    [llength [lsearch -all -index 0 -exact [lsearch -all -inline -index 1 -not -exact $used target] B]]"
puts $summary "rerouted_nets     [dict size $touched]"
puts $summary "drc_violations    $violations"
puts $summary "antennas          $antennas"
puts $summary "route_attempts    $attempts"
puts $summary "marker_rounds     $marker_rounds"
puts $summary "route_s           $route_seconds"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/eco_a1_summary.txt]

if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO"
}

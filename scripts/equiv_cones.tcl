# ============================================================================
# equiv_cones.tcl
# Next states of listed A1 registers, final against synthesis
# ============================================================================

yosys -import

proc fail {reason} {
    puts "FAIL  equiv_cones   $reason"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Select patterns glob on brackets, and netlist names are full of them
proc pattern {name} {
    return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

proc captured {command} {
    return [string trim [tee -q -s result.string {*}$command]]
}

proc selected {selection} {
    set names {}
    foreach line [split [captured [list select -list {*}$selection]] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend names $line
        }
    }
    return $names
}

if {![info exists ::env(A1_BUILD)]} {
    fail "A1_BUILD is not set"
}
set build $::env(A1_BUILD)

# ----------------------------------------------------------------------------
# Register list
# ----------------------------------------------------------------------------

set list_file [setting EQUIV_CONES_LIST signoff/equiv_cones.txt]
if {![file readable $list_file]} {
    fail "register list $list_file is missing"
}
set registers {}
set channel [open $list_file r]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^[^\s\\]+$} $line]} {
        fail "$list_file line $number is not one register name: $line"
    }
    if {$line in $registers} {
        fail "$list_file names $line twice"
    }
    lappend registers $line
}
close $channel
if {[llength $registers] == 0} {
    fail "$list_file names no register"
}

set netlists [dict create \
    gold [setting EQUIV_CONES_SYNTH $build/1_synth.v] \
    gate [setting EQUIV_CONES_FINAL $build/6_final.v]]
set side_names {gold synthesized gate final}
dict for {side netlist} $netlists {
    if {![file readable $netlist]} {
        fail "[dict get $side_names $side] netlist $netlist is missing"
    }
}

set work [setting EQUIV_CONES_OUT $build/equiv_cones]
file delete -force $work
file mkdir $work

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_liberty {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            fail "expected one $group $vt SS Liberty file in $libdir, found [llength $found]"
        }
        lappend cell_liberty [lindex $found 0]
    }
}
set macro_liberty [list $libdir/fakeregfile_128x64.lib $libdir/fakeram_256x128.lib]

# Every cell is read as a black box first, so that a cell whose function the
# second read skips (the clock gates) keeps its pins and stays a black box.
read_liberty -lib {*}$cell_liberty {*}$macro_liberty
read_liberty -overwrite -ignore_miss_func {*}$cell_liberty

# The storage element of each flop becomes the black box state_cut, whose
# input and output turn into the miter's next state and free state. The
# inverting wrapper keeps the cut at the value captured from D, so a QN flop
# on one side and a Q flop on the other still share one free input.
set models $work/cut_models.v
set channel [open $models w]
puts $channel {(* blackbox *)
module state_cut (input C, input D, output Q);
endmodule

module state_cut_direct (input C, input D, output Q);
  state_cut captured (.C(C), .D(D), .Q(Q));
endmodule

module state_cut_inverted (input C, input D, output Q);
  wire current;
  state_cut captured (.C(C), .D(~D), .Q(current));
  assign Q = ~current;
endmodule}
close $channel
read_verilog $models
techmap state_cut_inverted

# ----------------------------------------------------------------------------
# Flop polarity from the cell function
# ----------------------------------------------------------------------------

set flop_types {}
foreach name [selected [list t:\$_DFF_P_ t:\$_DFF_N_]] {
    lappend flop_types [lindex [split $name /] 0]
}
set flop_types [lsort -unique $flop_types]

set polarity [dict create]
foreach type $flop_types {
    opt_clean $type
    set storage [selected [list $type/t:\$_DFF_P_ $type/t:\$_DFF_N_]]
    if {[llength $storage] != 1 || [llength [selected [list $type/t:\$_*DFF* $type/t:\$_*LATCH*]]] != 1} {
        continue
    }
    if {[llength [selected [list $type/i:D]]] != 1} {
        continue
    }
    yosys cd $type
    yosys rename [lindex [split [lindex $storage 0] /] 1] flop
    yosys cd ..

    design -push-copy
    hierarchy -top $type
    chtype -set state_cut $type/c:flop
    expose -evert $type/c:flop
    set scan_off {}
    if {[llength [selected [list $type/i:SE]]] == 1} {
        set scan_off {-set SE 1'b0}
    }
    set follows {}
    foreach {data next} {0 0 1 1 0 1 1 0} {
        set result [captured [list sat -set D 1'b$data {*}$scan_off -prove flop.D 1'b$next $type]]
        lappend follows [string match "*no model found: SUCCESS!*" $result]
    }
    design -pop

    if {$follows eq {1 1 0 0}} {
        dict set polarity $type direct
    } elseif {$follows eq {0 0 1 1}} {
        dict set polarity $type inverted
    } else {
        continue
    }
    chtype -set state_cut_[dict get $polarity $type] $type/c:flop
    flatten -noscopeinfo $type
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have no Liberty model and no signal pins, so they
# are dropped before the cell check, as long as nothing connects to them.
# A parse error or an unknown cell stops Yosys itself with its ERROR line.
set physical_cells {irp/t:TAPCELL* irp/t:FILLER* irp/t:DECAP* %u %u}

dict for {side netlist} $netlists {
    set label [dict get $side_names $side]
    read_verilog -overwrite $netlist
    if {[llength [selected [list irp/i:*]]] == 0} {
        fail "$label netlist $netlist holds no module irp"
    }
    set connected [selected [list {*}$physical_cells %x:1 irp/w:* %i]]
    if {[llength $connected] > 0} {
        fail "$label netlist connects [lindex $connected 0] to a tap, filler or decap"
    }
    delete {*}$physical_cells
    hierarchy -check
    set flop_use($side) {}
    dict for {type sense} $polarity {
        if {[llength [selected [list irp/t:$type]]] > 0} {
            lappend flop_use($side) "$type $sense"
        }
    }
    yosys rename irp $side
    flatten -noscopeinfo $side
}

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------

# A flop of a type whose polarity was not derived, or a latch, would leave
# its storage in the flattened logic.
foreach side {gold gate} {
    set label [dict get $side_names $side]
    set storage [selected [list $side/t:\$_*DFF* $side/t:\$_*LATCH* $side/t:\$_SR_* %u %u]]
    if {[llength $storage] > 0} {
        fail "$label netlist keeps storage of an unsupported cell in [lindex $storage 0]"
    }
    set boxes [selected [list $side/c:* $side/t:\$_* %d]]
    set unknown [selected [list $side/c:* $side/t:\$_* $side/t:state_cut $side/t:fakeram_* \
        $side/t:fakeregfile_* $side/t:ICG* %u %u %u %u %d]]
    if {[llength $unknown] > 0} {
        fail "$label netlist has a cell without a function in [lindex $unknown 0]"
    }
    set flops [llength [selected [list $side/t:state_cut]]]
    puts [format "      %-12s %6d flops, %3d other black boxes, flops cut as %s" $label $flops \
        [expr {[llength $boxes] - $flops}] [join $flop_use($side) ", "]]
    expose -evert $side/c:* $side/t:\$_* %d
}

# Only the next-state function is compared, so scan enable is held low on
# both sides and the scan input drops out of every D cone.
foreach side {gold gate} {
    if {[llength [selected [list $side/i:scan_en]]] != 1} {
        fail "[dict get $side_names $side] netlist has no input scan_en"
    }
    delete -port $side/w:scan_en
    yosys cd $side
    yosys connect -nounset -set scan_en 1'b0
    yosys cd ..
}

# ----------------------------------------------------------------------------
# Listed next states
# ----------------------------------------------------------------------------

set next_states {}
foreach register $registers {
    foreach side {gold gate} {
        if {[llength [selected [list $side/o:[pattern $register.flop.captured.D]]]] != 1} {
            fail "register $register is not a flop in the [dict get $side_names $side] netlist"
        }
        lappend next_states $side/w:[pattern $register.flop.captured.D]
    }
}
select -set listed {*}$next_states
delete -port gold/o:* gate/o:* %u @listed %d
opt_clean -purge gold gate
foreach side {gold gate} {
    if {[llength [selected [list $side/o:*]]] != [llength $registers]} {
        fail "[dict get $side_names $side] netlist keeps [llength [selected [list $side/o:*]]] next states of [llength $registers] listed"
    }
}

# A flop that one netlist has and the other lacks, such as a spare, still
# gets a free input on both sides, so the miter sees it if a cone uses it.
foreach side {gold gate} {
    set ports($side) [dict create]
    foreach line [split [captured [list portlist $side]] \n] {
        if {[regexp {^input \[(\d+):0\] (.+)$} [string trim $line] -> msb name]} {
            dict set ports($side) $name [expr {$msb + 1}]
        }
    }
}
foreach {side other} {gold gate gate gold} {
    yosys cd $other
    dict for {name width} $ports($side) {
        if {![dict exists $ports($other) $name]} {
            add -input $name $width
        } elseif {[dict get $ports($other) $name] != $width} {
            fail "input $name is $width bits wide in one netlist only"
        }
    }
    yosys cd ..
}
check -assert gold gate

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

miter -equiv -make_outputs gold gate miter
hierarchy -top miter
flatten -noscopeinfo miter
techmap
aigmap
opt_clean -purge
write_aiger -map $work/miter.map $work/miter.aig

set outputs [dict create]
set channel [open $work/miter.map r]
foreach line [split [read $channel] \n] {
    if {[regexp {^output (\d+) 0 (\S+)$} $line -> position name]} {
        dict set outputs $name $position
    }
}
close $channel
set pairs {}
foreach register $registers {
    set pair {}
    foreach side {gold gate} {
        set name ${side}_$register.flop.captured.D
        if {![dict exists $outputs $name]} {
            fail "miter output $name is missing from $work/miter.map"
        }
        lappend pair [dict get $outputs $name]
    }
    lappend pairs [join $pair ,]
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# iprove rewrites and fraigs the miter with rising conflict limits, and its
# last SAT call runs without one (-M 0), so only the wall-clock limit below
# ends a proof. Every proof stops at one common deadline.
set abc           [setting YOSYS_ABC yosys-abc]
set threads       [setting NUM_THREADS 4]
set proof_timeout [setting EQUIV_CONES_TIMEOUT 900]
set deadline      [expr {[clock seconds] + $proof_timeout}]

proc collect {channel index} {
    global output status finish running
    append output($index) [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status($index) 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        set status($index) [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    set finish($index) [clock milliseconds]
    incr running -1
}

set running 0
set waiting {}
for {set index 0} {$index < [llength $registers]} {incr index} {
    lappend waiting $index
}
while {[llength $waiting] > 0 || $running > 0} {
    while {[llength $waiting] > 0 && $running < $threads} {
        set index   [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        set output($index) ""
        set start($index) [clock milliseconds]
        set command "read_aiger $work/miter.aig; cone -N [lindex $pairs $index]; orpos -x; print_supp; iprove -M 0"
        set left    [expr {max(1, $deadline - [clock seconds])}]
        set channel [open [list |timeout $left $abc -c $command 2>@1] r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list collect $channel $index]
        incr running
    }
    vwait running
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict create proved 0 differs 0 undecided 0]
set index 0
foreach register $registers {
    set text    $output($index)
    set seconds [expr {($finish($index) - $start($index)) / 1000.0}]
    set size    ""
    if {[regexp {Cone =\s*(\d+)\.\s*Supp =\s*(\d+)} $text -> nodes inputs]} {
        set size "$inputs inputs, $nodes AND nodes"
    }
    if {$status($index) == 0 && [regexp -line {^UNSATISFIABLE} $text]} {
        set verdict proved
        set reason  $size
    } elseif {$status($index) == 0 && [regexp -line {^SATISFIABLE} $text]} {
        set verdict differs
        set reason  $size
    } else {
        set verdict undecided
        if {$status($index) == 124} {
            set reason "time-out, proofs stop $proof_timeout s after they start"
        } elseif {$status($index) != 0} {
            set reason "ABC exit status $status($index)"
        } else {
            set reason "ABC gave no verdict"
        }
    }
    dict incr counts $verdict
    puts [format "%-10s %-34s %8.1f s   %s" $verdict $register $seconds $reason]
    incr index
}

set total [llength $registers]
if {[dict get $counts proved] != $total} {
    fail "[dict get $counts differs] differ and [dict get $counts undecided] undecided of $total next states"
}
puts "pass  equiv_cones   $total of $total next states proved equal"

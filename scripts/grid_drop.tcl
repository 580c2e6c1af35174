# ============================================================================
# grid_drop.tcl
# Static drop of one rail on a placed database
# ============================================================================

# Sign-off's ir check needs routed nets for its power, so a grid is first
# judged here on the placed database. Instance power comes from the power
# report of an earlier sign-off run, matched by name; an instance that the
# report lacks takes the median of its master there, or of all cells.

set database $::env(DROP_DB)
set net_name $::env(DROP_NET)
set powers   $::env(DROP_POWER)
set sources  $::env(DROP_SOURCES)
set volts    0.7

foreach path [list $database $powers $sources] {
    if {![file exists $path]} {
        error "missing input $path"
    }
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name"
}

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# Ohms a square for wires and a cut for vias, as sign-off's ir check prints
# them in its log for ASAP7
set resistances {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
    M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.38   V6 8.2
    M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
}
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

set file [open $powers]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "$powers is not a sign-off power report"
}
set power_of {}
set master_powers {}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set power_of [lindex $fields 0] [lindex $fields end]
    dict lappend master_powers [lindex $fields 1] [lindex $fields end]
}
close $file

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set all_median [median [concat {*}[dict values $master_powers]]]

# Sign-off adds the macro power of the locked limits to each macro
set limits [open signoff/irp.limits.toml]
set macro_line [regexp -inline -line {^macro_mw\s*=\s*\{(.*)\}} [read $limits]]
close $limits
if {![llength $macro_line]} {
    error "no macro_mw in signoff/irp.limits.toml"
}
set macro_watts {}
foreach {match master milliwatts} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} [lindex $macro_line 1]] {
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}

set matched 0
set estimated 0
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power_of $name]} {
        set watts [dict get $power_of $name]
        incr matched
    } elseif {[dict exists $master_powers $master]} {
        set watts [median [dict get $master_powers $master]]
        incr estimated
    } else {
        set watts $all_median
        incr estimated
    }
    if {[dict exists $macro_watts $master]} {
        set watts [expr {$watts + [dict get $macro_watts $master]}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
puts [format "Power: %.1f mW on %d instances matched by name and %d estimated" \
    [expr {$total * 1e3}] $matched $estimated]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The rail is fed only at the bump points, so its own pins become plain
# wires and a new pin holds a 1.6 um square at each point
set points [regexp -all -inline -line "^\\s*\\\[\"(M9)\", (\[0-9.\]+), (\[0-9.\]+)\\\]," \
    [exec sed -n "/^sources.$net_name = \\\[/,/^\\\]/p" $sources]]
if {![llength $points]} {
    error "no $net_name source points in $sources"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu 0.8]
foreach {match layer x y} $points {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "Sources: [expr {[llength $points] / 4}] points on $net_name"

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set output [expr {[info exists ::env(DROP_OUT)] ? $::env(DROP_OUT) : "."}]
file mkdir $output
utl::redirectStringBegin
analyze_power_grid -net $net_name -voltage_file $output/$net_name.voltage.csv
set log [utl::redirectStringEnd]
puts -nonewline $log
if {![regexp -line {^Worstcase IR drop:\s*([0-9.eE+-]+)} $log -> drop]} {
    error "no worst-case drop in the analysis report"
}
set limit 3.0
set percent [expr {100.0 * $drop / $volts}]
if {$percent > $limit} {
    puts [format "FAIL  drop %s %.2f%% (%.1f mV), over %.1f%%" $net_name $percent [expr {$drop * 1e3}] $limit]
    exit 1
}
puts [format "PASS  drop %s %.2f%% (%.1f mV)" $net_name $percent [expr {$drop * 1e3}]]

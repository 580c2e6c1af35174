# ============================================================================
# report_timing.tcl
# Slack, worst paths by unit and cell mix
# ============================================================================

set summary [open $reports/${stage}_summary.txt w]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set wns  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $summary [format "setup_wns_ps  %.1f" [expr {min(0.0, $wns)}]]
puts $summary [format "setup_tns_ps  %.1f" $tns]
puts $summary [format "setup_worst_ps %.1f" $wns]
puts $summary [format "hold_worst_ps %.1f" $hold]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold_paths.rpt

# ----------------------------------------------------------------------------
# Worst setup slack by unit
# ----------------------------------------------------------------------------

# The unit of a register is the source file it was written in, as recorded
# by synthesis. Output ports count as "ports", macros by their master.
set unit_of {}
set file [open $build/1_synth_units.tsv]
foreach line [split [read $file] \n] {
    if {[llength [split $line \t]] == 2} {
        lassign [split $line \t] name unit
        dict set unit_of [string map {\\ {}} $name] $unit
    }
}
close $file

set worst {}
set failing {}
set gate_endpoints {}
set worst_pin {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set name [string map {\\ {}} [get_full_name $pin]]
    set instance [file dirname $name]
    if {[string first / $name] < 0} {
        set unit ports
    } elseif {[dict exists $unit_of $instance]} {
        set unit [dict get $unit_of $instance]
    } else {
        set unit [[[$pin instance] cell] name]
        if {![string match fake* $unit]} {
            dict lappend gate_endpoints $unit $name
        }
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_pin $unit $pin
    }
    if {$slack < 0} {
        dict incr failing $unit
    }
}

set file [open $reports/${stage}_units.rpt w]
puts $file [format "%-16s %12s %10s" unit worst_ps failing]
foreach unit [lsort [dict keys $worst]] {
    set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
    puts $file [format "%-16s %12.1f %10d" $unit [dict get $worst $unit] $count]
}
dict for {cell names} $gate_endpoints {
    puts $file "endpoints on $cell: [lrange $names 0 4]"
}
close $file

# Worst path into each unit that fails
file delete $reports/${stage}_unit_paths.rpt
foreach unit [lsort [dict keys $worst]] {
    if {[dict get $worst $unit] < 0} {
        report_checks -path_delay max -to [dict get $worst_pin $unit] -fields {fanout cap} -digits 1 \
            >> $reports/${stage}_unit_paths.rpt
    }
}

# ----------------------------------------------------------------------------
# Stage 5 compare
# ----------------------------------------------------------------------------

# The tie-break modules are kept through synthesis, so their instances are
# found in the netlist and every path through one of their cells is timed.
set netlist [open $build/1_synth.v]
set tie_instances [regexp -all -inline -line {^\s*irp_sel_tie\S*\s+(\S+)\s*\(} [read $netlist]]
close $netlist
set tie_pins {}
foreach {match instance} $tie_instances {
    set instance [string trimleft $instance \\]
    foreach cell [get_cells -quiet "$instance/*"] {
        lappend tie_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
}
if {![llength $tie_pins]} {
    error "no cell of an irp_sel_tie instance found"
}
set compare [lindex [find_timing_paths -path_delay max -through $tie_pins] 0]
set compare_slack [get_property $compare slack]
puts $summary [format "compare_slack_ps %.1f" $compare_slack]
report_checks -path_delay max -through $tie_pins -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_compare_path.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts {}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        error "cell $name of [$inst getName] has no known Vt"
    }
    dict incr counts $vt
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cells [expr {[dict get $counts L] + ([dict exists $counts R] ? [dict get $counts R] : 0) + ([dict exists $counts SL] ? [dict get $counts SL] : 0)}]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
puts $summary "instances     [expr {$cells + [dict get $counts macro]}]"
puts $summary "cells         $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct      %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary

puts "Timing summary ($stage):"
puts [exec cat $reports/${stage}_summary.txt]
puts [exec cat $reports/${stage}_units.rpt]

# ============================================================================
# route_global.tcl
# Global route and antenna repair of the clocked design
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

read_db $build/4_cts.odb
set ::clock_tree_built 1
set_dont_use $dont_use
set_parasitics

# M8 and M9 carry only the power grid
set_routing_layers -signal M2-M7 -clock M4-M7
# Less M2 and M3 capacity (0.5 and 0.4) moved M2 demand up on the placed
# database, but after the clock tree and hold repair it overflowed by 8,430
# edges north of the table macros, where the estimate inputs take their
# hold buffers. The flat 0.25 is kept.
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion $reports/5_groute_congestion.rpt
file delete $congestion

# The router keeps going on overflow so that the congestion file is written,
# and the stage then stops on the total from its final report.
proc overflow_of {log report} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> max_h max_v overflow]} {
        error "no final congestion report from global_route"
    }
    if {$overflow > 0} {
        error "global route overflows by $overflow (at most $max_h on a horizontal and $max_v on a vertical edge), see $report"
    }
    return $overflow
}

utl::redirectStringBegin
global_route -congestion_report_file $congestion -allow_congestion -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
set overflow [overflow_of $log $congestion]

estimate_parasitics -global_routing
# The SDC is read once the parasitics are in place. Its port budgets take
# their reference register's clock arrival as it stands when they are set,
# and keep it: in run 12, with the SDC read before the SPEF, the ECO read FF
# hold on the est_i paths at +4.9 ps, where sign-off and a session that read
# the SDC after the SPEF both read -7.1 ps.
read_constraints constraints/irp_func.sdc
set stage 5_groute_unrepaired
source flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Run 9 met setup after the tree and read -43.5 ps here, on 1,544 endpoints
# in the list pick and the selector, so setup is repaired again on the
# routed estimates. Hold follows, as in the tree stage, because the setup
# fixes move data paths. Scan enable is freed first, so that its slew
# (445 ps at the flops in run 7) is repaired as well.
#
# Setup is repaired with a 15 ps margin, because run 11 read -0.1 ps here
# and -10.3 ps on the same paths once routed and extracted.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -skip_last_gasp -setup_margin 15

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
check_placement -verbose

set congestion_repair $reports/5_groute_congestion_repair.rpt
file delete $congestion_repair
utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $congestion_repair -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
set overflow_repair [overflow_of $log $congestion_repair]
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF states no antenna rule and the library has no
# diode cell, so the count is zero there. Repair is kept for a LEF that has
# rules, and stops with an error when no diode cell is found.
set antennas_before [check_antennas -report_file $reports/5_groute_antennas_before.rpt]
set antennas_after  $antennas_before
if {$antennas_before > 0} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_placement -verbose
    set antennas_after [check_antennas -report_file $reports/5_groute_antennas_after.rpt]
}
if {$antennas_after > 0} {
    error "$antennas_after nets still break the antenna rules after repair"
}

write_db $build/5_groute.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage 5_groute
source flow/report_timing.tcl

set summary [open $reports/5_groute_summary.txt a]
puts $summary "overflow          $overflow"
puts $summary "overflow_repair   $overflow_repair"
puts $summary "antennas_before   $antennas_before"
puts $summary "antennas_after    $antennas_after"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/5_groute_summary.txt]

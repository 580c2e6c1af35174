# ============================================================================
# route_detail.tcl
# Detailed route, extraction and routed timing
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

read_db $build/5_groute.odb
set ::clock_tree_built 1
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} {
    error "$build/5_groute.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $reports/5_route_drc.rpt
# Iteration 0 routes every net and the later ones repair only around the
# markers left. In run 10, at eight threads, iteration 0 took 25 minutes and
# left 30,031 markers (10,074 of them end-of-line keep-outs on M2), and
# iteration 1 took 20 minutes and left 4,044. Later iterations cost time in
# proportion to the markers, so the router runs to iteration 15 or until
# none are left.
set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 15]

# A missing report counts as -1 and stops the stage once the database is
# written, so that the routing is not lost.
proc route_and_count {arguments report} {
    file delete $report
    detailed_route {*}$arguments
    if {![file exists $report]} {
        return -1
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

set violations [route_and_count $route_arguments $drc_report]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Long nets that the router detoured can break the rules again. Each repair
# costs a further detailed route.
set antennas_routed [check_antennas -report_file $reports/5_route_antennas.rpt]
set rounds 0
while {$antennas_routed > 0 && $rounds < 3} {
    repair_antennas -iterations 5 -ratio_margin 20
    set violations [route_and_count $route_arguments $drc_report]
    set antennas_routed [check_antennas -report_file $reports/5_route_antennas.rpt]
    incr rounds
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Written before extraction, which drops the router's patches
write_db $build/5_route.odb
set route_seconds [expr {[clock seconds] - $start}]

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
# The SDC is read once the parasitics are in place. Its port budgets take
# their reference register's clock arrival as it stands when they are set,
# and keep it: in run 12, with the SDC read before the SPEF, the ECO read FF
# hold on the est_i paths at +4.9 ps, where sign-off and a session that read
# the SDC after the SPEF both read -7.1 ps.
read_constraints constraints/irp_func.sdc

set stage 5_route
source flow/report_timing.tcl

set summary [open $reports/5_route_summary.txt a]
puts $summary "drc_violations    $violations"
puts $summary "antennas_routed   $antennas_routed"
puts $summary "antenna_rounds    $rounds"
puts $summary "route_s           $route_seconds"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/5_route_summary.txt]

if {$violations < 0} {
    error "detailed_route wrote no $drc_report"
}
if {$violations > 0} {
    puts "WARNING detailed route ends with $violations violations, see $drc_report"
}
if {$antennas_routed > 0} {
    error "$antennas_routed nets break the antenna rules after routing"
}

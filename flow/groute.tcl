# ============================================================================
# groute.tcl
# Global route for congestion and overflow
# ============================================================================

source flow/setup.tcl

read_db $build/3_place.odb
read_constraints constraints/irp_func.sdc
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion $reports/3_groute_congestion.rpt
file delete $congestion
utl::redirectStringBegin
global_route -congestion_report_file $congestion -allow_congestion -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log

# The router writes the congestion file only where it overflows, so the
# total comes from its own final report.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> overflow_h overflow_v total_overflow]} {
    error "no final congestion report from global_route"
}

write_db $build/3_groute.odb

# ----------------------------------------------------------------------------
# Overflow over the buffer row
# ----------------------------------------------------------------------------

# The row box is the extent of the buffer macros, widened by the 30 um band
# kept free above them, where the flit paths cross west to east.
set row_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    if {$row_box eq {}} {
        set row_box $edges
    } else {
        set row_box [list \
            [expr {min([lindex $row_box 0], [lindex $edges 0])}] \
            [expr {min([lindex $row_box 1], [lindex $edges 1])}] \
            [expr {max([lindex $row_box 2], [lindex $edges 2])}] \
            [expr {max([lindex $row_box 3], [lindex $edges 3])}]]
    }
}
lset row_box 3 [expr {[lindex $row_box 3] + 30.0}]

set listed_overflow 0
set row_overflow    0
set lines {}
if {[file exists $congestion]} {
    set file [open $congestion]
    set lines [split [read $file] \n]
    close $file
} elseif {$total_overflow > 0} {
    error "global_route reports overflow $total_overflow but wrote no $congestion"
}
foreach line $lines {
    if {[regexp {overflow:\s*(\d+)} $line -> overflow]} {
        set pending $overflow
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {![info exists pending]} {
            error "congestion report entry without overflow: $line"
        }
        incr listed_overflow $pending
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        if {$cx >= [lindex $row_box 0] && $cx <= [lindex $row_box 2] && $cy >= [lindex $row_box 1] && $cy <= [lindex $row_box 3]} {
            incr row_overflow $pending
        }
        unset pending
    }
}
if {$total_overflow > 0 && $listed_overflow == 0} {
    error "overflow $total_overflow, but no entry of $congestion was understood"
}

# ----------------------------------------------------------------------------
# Timing with global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set stage 3_groute
source flow/report_timing.tcl

set summary [open $reports/3_groute_summary.txt a]
puts $summary "overflow      $total_overflow"
puts $summary "overflow_h_v  $overflow_h $overflow_v"
puts $summary "row_overflow  $row_overflow"
puts $summary [format "row_box_um    %.1f %.1f %.1f %.1f" {*}$row_box]
close $summary
puts "Overflow: $total_overflow in total, $row_overflow over the buffer row and the band above it"

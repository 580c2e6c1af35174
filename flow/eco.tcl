# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/setup.tcl

set start [clock seconds]

read_db $build/5_route.odb
set ::clock_tree_built 1
load_fast_corner
read_constraints constraints/irp_func.sdc
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# The stored global route registers callbacks that crash on the first
# resize unless an incremental route is open (GRT addDirtyNet). New nets
# are estimated from placement, and the rest read the extracted SPEF.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $build/5_route.spef
read_spef -corner fast $build/5_route.spef

proc slack_line {label} {
    return [format "%-8s setup %7.1f ps  tns %10.1f ps  hold ss %6.1f ps  hold ff %6.1f ps" $label \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
        [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}
set before [slack_line before]
puts $before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's place and master, to find the nets that the repair touches
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Setup repair resizes and swaps pins only. Buffering on the routed database
# stops on the stored global route, which no longer reaches every pin
# (RSZ-0074).
repair_timing -setup -skip_last_gasp -sequence "sizeup,swap"

unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

# New, moved and resized cells lose the wires of all their nets, so that the
# router joins them afresh. The supplies are special nets and keep theirs.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
# A cell beside a changed one can lose every access point of a pin while its
# old wires stand (DRT-1231 in the first trial of run 11, on a flop next to a
# hold buffer), so the nets of cells within 1 um on the same row go too.
set changed_boxes {}
foreach inst [$block getInsts] {
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        set box [$inst getBBox]
        dict lappend changed_boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set margin [ord::microns_to_dbu 1.0]
set neighbours 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $changed_boxes [$box yMin]] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach span [dict get $changed_boxes [$box yMin]] {
        lassign $span left right
        if {[$box xMax] >= $left - $margin && [$box xMin] <= $right + $margin} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}

proc destroy_wires {nets} {
    foreach {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $touched
puts "ECO: $changed_cells cells new, moved or resized, $neighbours beside them, [dict size $touched] nets to route again"

# Nothing to route: the routed database and its SPEF pass on unchanged
if {$changed_cells == 0} {
    write_db $build/5_eco.odb
    file copy -force $build/5_route.spef $build/5_eco.spef
    set summary [open $reports/5_eco_summary.txt w]
    puts $summary $before
    puts $summary "changed_cells     0"
    puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
    close $summary
    puts [exec cat $reports/5_eco_summary.txt]
    exit
}

set congestion $reports/5_eco_congestion.rpt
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
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $reports/5_eco_drc.rpt
file delete $drc_report

# A pin that still has no access point stops the router. Its net loses its
# wires and the router runs again, at most three times.
set route_arguments [list -output_drc $drc_report -verbose 1 -droute_end_iter 1]
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || ![llength $pins]} {
        error "detailed_route failed: $message"
    }
    set blocked {}
    foreach {match pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "detailed_route failed on $pin, which is not found in the database"
        }
        dict set blocked [[$iterm getNet] getName] [$iterm getNet]
    }
    puts "ECO: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, [dict size $blocked] nets lose their wires"
    destroy_wires $blocked
}
if {![file exists $drc_report]} {
    error "detailed_route wrote no $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
set antennas [check_antennas -report_file $reports/5_eco_antennas.rpt]

write_db $build/5_eco.odb

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
read_spef -corner slow $build/5_eco.spef
read_spef -corner fast $build/5_eco.spef
set after [slack_line after]

set summary [open $reports/5_eco_summary.txt w]
puts $summary $before
puts $summary $after
puts $summary "changed_cells     $changed_cells"
puts $summary "rerouted_nets     [dict size $touched]"
puts $summary "drc_violations    $violations"
puts $summary "antennas          $antennas"
puts $summary "runtime_s         [expr {[clock seconds] - $start}]"
close $summary
puts [exec cat $reports/5_eco_summary.txt]

if {$antennas > 0} {
    error "$antennas nets break the antenna rules after the ECO"
}

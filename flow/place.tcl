# ============================================================================
# place.tcl
# Global placement, repair and detailed placement
# ============================================================================

source flow/setup.tcl

read_db $build/2_floorplan.odb
read_constraints constraints/irp_func.sdc
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Case analysis hides the test control nets from port buffering and repair,
# so it is lifted until repair is done. The scan enable reaches every flop.
unset_case_analysis [get_ports {scan_en scan_mode}]

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# A fanout limit for repair only, not for sign-off. Without it the class
# select of the estimate muxes went through a chain of four buffers with 80
# loads each, 420 ps in all.
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The target density is the cell utilization of the rows plus 0.15, so
# cells spread over the free rows instead of packing beside the macros.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set density [expr {min(0.75, double(round(100 * ($cell_area / $row_area + 0.15))) / 100)}]
puts [format "Rows %.0f um2, cells %.0f um2, placement density %.2f" $row_area $cell_area $density]

# Routability mode is off. Its own estimate kept it iterating on about 190
# overflowed tiles, while global route of the same placement found none and
# used 22% of the tracks.
global_placement -density $density -timing_driven

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup repair here gives the placed slack that the RTL is judged by. Its Vt
# swap is the only source of SLVT cells.
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

write_db $build/3_place.odb

estimate_parasitics -placement
set stage 3_place
source flow/report_timing.tcl

check_constraints $reports/3_check_setup.txt
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_grid_$net.rpt} message]} {
        error "$net grid has unconnected parts: $message"
    }
}

# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps, power grid and scan flops
# ============================================================================

source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(IRP_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef

read_verilog $build/1_synth.v
link_design irp
read_constraints constraints/irp_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is square and holds the synthesized cells and the macros at 52%.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline was fixed at RTL freeze. The 52% side of 185.81 um rounds to
# 172 rows of 1.08 um, a whole number of rows and of sites.
set utilization 0.52
set site_width  0.054
set margin      2.160
set side        185.76
set die         [expr {$side + 2 * $margin}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f um square, %.1f%% utilization" \
    $cell_area $macro_area $side [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die $die] \
    -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

source $platform/openRoad/make_tracks.tcl

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $side}]
set core_top    [expr {$margin + $side}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            if {![regexp {(\d+)\\?\][^\[\]]*$} [$inst getName] -> index]} {
                error "no generate index in [$inst getName]"
            }
            lappend found [list $index $inst]
        }
    }
    return [lsort -integer -index 0 $found]
}

set table_copies [macros_of $block fakeram_256x128]
set buffer_macros [macros_of $block fakeregfile_128x64]
if {[llength $buffer_macros] != 9} {
    error "expected 9 fakeregfile_128x64 buffer macros, found [llength $buffer_macros]"
}
if {[llength $table_copies] < 2 || [llength $table_copies] > 4} {
    error "expected 2 to 4 fakeram_256x128 table copies, found [llength $table_copies]"
}

# Table copies flush against the north and west core edges, mirrored so the
# pins face the 8 um channel to the east of each. They are asked for 0.3 um
# below the edge, because place_macro puts the pins on tracks and can move a
# macro up by a fraction of an M4 pitch.
set table_width   16.72
set table_height  84.0
set table_channel 8.0
set table_bottom  [expr {$core_top - $table_height - 0.3}]

set x $core_left
foreach entry $table_copies {
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list $x $table_bottom] -orientation MY
    set x [expr {$x + $table_width + $table_channel}]
}
set tables_clear $x

# Buffer macros stand upright in one row near the south edge. Macro 0 faces
# east, then each back-to-back pair faces its two neighbouring channels, so
# channel k holds the pins of macros 2k and 2k+1.
set buffer_width   8.36
set buffer_height  33.6
set buffer_channel 10.0
set row_bottom     [expr {$core_bottom + 5.4}]

# The row is centred, leaving equal bands for the receive registers in the
# west and the crossbar registers in the east.
set row_width [expr {9 * $buffer_width + 4 * $buffer_channel}]
set x [expr {$core_left + round(($side - $row_width) / 2 / $site_width) * $site_width}]
foreach entry $buffer_macros {
    lassign $entry index inst
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orient
    set x [expr {$x + $buffer_width}]
    if {$index % 2 == 0} {
        set x [expr {$x + $buffer_channel}]
    }
}

# Every macro must lie inside the core, on the manufacturing grid and clear
# of the others before it is fixed.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps another macro"
        }
    }
    lappend placed $box
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The link and crossbar pins stay below the table macros, the allocator pins
# beside them. The 768 estimate pins start one channel east of the table
# macros: left free, they stood in 47 um next to table copy 2's pin face,
# and their input and hold buffers and that copy's address drivers
# crowded the corner, where global route detoured wires of a few um to
# 40 to 56 fF (run 27).
set south_band_top [expr {$table_bottom - 2.0}]

set_io_pin_constraint -region left:[expr {$core_bottom + 1.0}]-$south_band_top \
    -pin_names [get_ports {lnk_*}]
set_io_pin_constraint -region right:[expr {$core_bottom + 1.0}]-$south_band_top \
    -pin_names [get_ports {xb_*}]
set_io_pin_constraint -region right:$table_bottom-[expr {$core_top - 1.0}] \
    -pin_names [get_ports {sa_*}]
set_io_pin_constraint -region top:$tables_clear-[expr {$core_right - 1.0}] -pin_names [get_ports {est_i[*]}]
set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {apb_* pclk presetn rst_n scan_*}]

# The core clock enters at the south centre on M7, the trunk layer.
set clock_x [expr {0.016 + round(($die / 2 - 0.016) / 0.064) * 0.064}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -pin_size {0.032 0.256} \
    -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------

# Rows end 1 um from every macro edge, which keeps cells off the pin faces.
set macro_halo 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.000

# M8 alternates the rails every 3.125 um, eight pairs to a bump pitch, so
# no M7 strap carries current further than 3 um.
source flow/bumps.tcl
set top_width   2.0
set top_pitch   [expr {$bump_pitch / 8}]
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set m8_offset   [expr {fmod([lindex [bump_positions $die 0.0] 0] - $core_bottom + $top_pitch, $top_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $m8_offset -nets {VDD VSS}

# M9 runs in groups of four straps of one rail under each column of bumps
# of that rail, so every pad lands on two straps of its own rail. Straps of
# one net closer than 6.25 um were dropped by the grid generator. Offsets
# give strap centres from the core edge.
foreach {net_name grid_offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set column [lindex [bump_positions $die $grid_offset] 0]
    foreach strap {-1.5 -0.5 0.5 1.5} {
        set centre [expr {$column + $strap * $top_pitch - $core_left}]
        add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $bump_pitch \
            -offset [expr {fmod($centre + $bump_pitch, $bump_pitch)}] -nets $net_name
    }
}

# The default via arrays between M6 and M9 break the cut spacing rules, so
# the cut pitch is set on those connections.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins are M4 rails, reached only from the M5 straps above
# them. A buffer macro draws about 5.5 mW on 281 um2, six times the density
# of the logic, so M5 and M6 run at 1.08 um and M7 at 2.16 um over the
# macros to carry it up to M8.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.42  -pitch 1.08
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

write_db $build/2_floorplan.odb

check_constraints $reports/2_check_setup.txt

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/2_grid_$net.rpt} message]} {
        error "$net grid has unconnected parts: $message"
    }
}

# ============================================================================
# check_utilization.tcl
# Starting and final utilization of the irp core
# ============================================================================

set database build/irp/3_place.odb
if {[info exists ::env(IRP_BUILD)]} {
    set database $::env(IRP_BUILD)/3_place.odb
}
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set netlist [file join [file dirname $database] 1_synth.v]
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
}
foreach file [list $database $netlist] {
    if {![file exists $file]} {
        puts "FAIL  $file is missing"
        exit 1
    }
}

set target    52.0
set tolerance 1.0

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set vts      {LVT SLVT}
if {[info exists ::env(IRP_VT)]} {
    set vts $::env(IRP_VT)
}

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# The kit's Liberty warns on every output timing group
suppress_message STA 1212

set failed [catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        set tag [string map {LVT L RVT R SLVT SL} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_liberty $libdir/fakeregfile_128x64.lib
    read_liberty $libdir/fakeram_256x128.lib

    read_verilog $netlist
    link_design irp
} message]
if {$failed} {
    puts "FAIL  netlist                      $netlist cannot be read and linked: $message"
    exit 1
}

set uses [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr uses [[$inst getMaster] getName]
}

# Standard cells take their Liberty area. Macros take their LEF outline,
# because the Liberty area of the fake SRAMs is about 2% below it and the
# specification derives the outline from the macro sizes.
set synth_cells  0
set synth_area   0.0
set outline_area 0.0
set macro_count  0
set macro_area   0.0
set missing      {}
dict for {name count} $uses {
    set master [[ord::get_db] findMaster $name]
    set outline [expr {$count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macro_count $count
        set macro_area [expr {$macro_area + $outline}]
        continue
    }
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] != 1} {
        lappend missing $name
        continue
    }
    incr synth_cells $count
    set synth_area   [expr {$synth_area + $count * [get_property $cell area]}]
    set outline_area [expr {$outline_area + $outline}]
}

if {[llength $missing]} {
    puts "FAIL  liberty_area                 no single Liberty cell for [llength $missing] types ([lrange $missing 0 3])"
    exit 1
}
if {$synth_cells == 0 || $macro_count == 0} {
    puts "FAIL  netlist                      $netlist has $synth_cells cells and $macro_count macros"
    exit 1
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

set placed [odb::dbDatabase_create]
if {[catch {odb::read_db $placed $database} message]} {
    puts "FAIL  database                     $database cannot be read: $message"
    exit 1
}
set chip [$placed getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL  database                     $database holds no block"
    exit 1
}
set block [$chip getBlock]
set dbu   [$block getDbUnitsPerMicron]

set core        [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
    puts "FAIL  database                     $database has no core area"
    exit 1
}

# The floorplan records the cell area it was sized from. A netlist that
# differs from it does not belong to this database.
set recorded [odb::dbDoubleProperty_find $block synth_cell_area]
if {$recorded ne "NULL"} {
    set recorded_area [$recorded getValue]
    if {abs($recorded_area - $outline_area) > 0.001 * $outline_area} {
        puts [format "FAIL  %-28s %s has %.1f um2, the floorplan was sized from %.1f um2" \
            netlist_match [file tail $netlist] $outline_area $recorded_area]
        exit 1
    }
    set recorded_note [format "%12.1f um2" $recorded_area]
} else {
    set recorded_note [format "%12s" "not recorded"]
}

# Fill and decap are left out of the final figure, taps are counted
set final [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
    }
    dict set final $kind [expr {[dict get $final $kind] + $area}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set start_util  [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
set square_side [expr {sqrt(($synth_area + $macro_area) / ($target / 100.0))}]
set final_used  [expr {[dict get $final cells] + [dict get $final taps] + [dict get $final macros]}]
set final_util  [expr {100.0 * $final_used / $core_area}]

puts "Utilization of $database"
puts [format "      %-38s %12s" netlist [file tail $netlist]]
puts [format "      %-38s %12d" "standard cells at synthesis" $synth_cells]
puts [format "      %-38s %12.1f um2" "standard-cell area at synthesis" $synth_area]
puts [format "      %-38s %12.1f um2" "the same from LEF outlines" $outline_area]
puts [format "      %-38s %s" "cell area recorded at floorplan" $recorded_note]
puts [format "      %-38s %12.1f um2" "macro outlines ($macro_count macros)" $macro_area]
puts [format "      %-38s %12.2f um" "square core side for $target%" $square_side]
puts [format "      %-38s %12s um" "present core" [format "%.2f x %.2f" $core_width $core_height]]
puts [format "      %-38s %12.1f um2" "present core area" $core_area]
puts [format "      %-38s %12.1f um2" "placed cells, taps excluded" [dict get $final cells]]
puts [format "      %-38s %12.1f um2" "taps" [dict get $final taps]]
puts [format "      %-38s %12.1f um2" "fill and decap, not counted" [dict get $final fill]]
puts [format "      %-38s %12.2f %%" "final utilization" $final_util]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pending.tcl]

set figure [format "%.2f%%" $start_util]
set detail "$figure at synthesis, target [format {%.0f%% +/- %.0f} $target $tolerance]"
set verdict [judge_item own:util-check:starting_utilization [expr {abs($start_util - $target) <= $tolerance}] \
    starting_utilization $figure $detail]
exit [expr {$verdict eq "fail"}]

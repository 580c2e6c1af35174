# ============================================================================
# final.tcl
# Filler cells, final database, netlists, DEF and GDS
# ============================================================================

source flow/setup.tcl

read_db $build/5_fix.odb
set ::clock_tree_built 1
read_constraints constraints/irp_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# The filler beside a cell must have its implant, so every Vt in use gets
# its own decaps and fillers.
set fillers {}
foreach vt $::env(IRP_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_${tag}
    }
}
filler_placement $fillers
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/6_grid_$net.rpt} message]} {
        error "$net grid has unconnected parts: $message"
    }
}

# ----------------------------------------------------------------------------
# Database, netlists and DEF
# ----------------------------------------------------------------------------

write_db      $build/6_final.odb
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_def     $build/6_final.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Neither memory macro has a layout in the kit, so both stay empty cells
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(IRP_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set macros {fakeregfile_128x64 fakeram_256x128}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}

set command [list $::env(PYTHON_EXE) flow/gds.py \
    --def $build/6_final.def --top [$block getName] \
    --tech $platform/KLayout/asap7.lyt --out $build/6_final.gds]
foreach lef $lefs {
    lappend command --lef $lef
}
foreach gds $gds_files {
    lappend command --gds $gds
}
foreach macro $macros {
    lappend command --allow-empty $macro
}
puts [exec {*}$command 2>@1]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_FEEDTHRU}
            || [string match DECAP* [[$inst getMaster] getName]]
            || [string match FILLER* [[$inst getMaster] getName]]} {
        incr fill_count
    }
}
set summary [open $reports/6_final_summary.txt w]
puts $summary "instances     [llength [$block getInsts]]"
puts $summary "fill_cells    $fill_count"
close $summary
puts [exec cat $reports/6_final_summary.txt]

# ============================================================================
# views.tcl
# Hand-off views written from the final database
# ============================================================================

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

# setup.tcl reads the slow corner as it is sourced, but a timing model must
# be written with its own corner loaded alone. setup.tcl is therefore sourced
# in a child interpreter whose read_liberty and define_scene only record
# their arguments, and its lists and procs are taken over from there.
interp create setup
setup eval {
    proc read_liberty {file} {}
    proc set_thread_count {count} {}
    proc define_scene {name args} {
        dict set ::scene_libraries $name [dict get $args -liberty]
    }
}
setup eval [list source flow/setup.tcl]
setup eval load_fast_corner
set libraries [setup eval {set ::scene_libraries}]
foreach name {platform build} {
    set $name [setup eval [list set ::$name]]
}
proc read_constraints [setup eval {info args read_constraints}] [setup eval {info body read_constraints}]
interp delete setup

set_thread_count $::env(NUM_THREADS)

set top   $::env(IRP_TOP)
set views $build/views
file mkdir $views

proc read_final {} {
    read_db $::build/6_final.odb
    set name [[ord::get_db_block] getName]
    if {$name ne $::top} {
        error "$::build/6_final.odb holds $name, not $::top"
    }
}

set view $::env(IRP_VIEW)
if {$view ni {physical liberty sdc}} {
    error "IRP_VIEW must be physical, liberty or sdc, not $view"
}

# ----------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ----------------------------------------------------------------------------

if {$view eq "physical"} {
    read_final

    write_verilog $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_pg.v

    # Every layer that holds a shape is blocked in full outside the pins
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    # The kit has one rule file and no process corners, so one extraction
    # serves both corners and their two SPEF files are the same.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${top}_ss.spef
    file copy -force $views/${top}_ss.spef $views/${top}_ff.spef
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

if {$view eq "liberty"} {
    set corner $::env(IRP_CORNER)
    foreach file [dict get $libraries [dict get {ss slow ff fast} $corner]] {
        read_liberty $file
    }
    read_final
    read_spef $views/${top}_$corner.spef

    # The model is written from run-time copies of the functional
    # constraints without set_driving_cell. With it, write_timing_model
    # counts the clock port's driving cell into every arc, which hides hold
    # misses at the top.
    set work $build/views_constraints/$corner
    file mkdir $work

    set file [open constraints/irp_common.sdc]
    set common [read $file]
    close $file
    set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $common {} common]
    if {[string match *set_driving_cell* $common]} {
        error "irp_common.sdc sets a driving cell in a form that is not removed"
    }
    set file [open $work/irp_common.sdc w]
    puts -nonewline $file $common
    close $file

    set file [open constraints/irp_func.sdc]
    set func [read $file]
    close $file
    if {[regsub -all {constraints/irp_common\.sdc} $func $work/irp_common.sdc func] != 1} {
        error "irp_func.sdc does not source constraints/irp_common.sdc exactly once"
    }
    set file [open $work/irp_func.sdc w]
    puts -nonewline $file $func
    close $file
    puts "$dropped set_driving_cell lines left out of $work/irp_common.sdc"

    set ::clock_tree_built 1
    read_constraints $work/irp_func.sdc

    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The reference pins of the port budgets are chosen with the slow corner's
# extracted clock tree.
if {$view eq "sdc"} {
    set mode $::env(IRP_MODE)
    foreach file [dict get $libraries slow] {
        read_liberty $file
    }
    read_final
    read_spef $views/${top}_ss.spef

    set ::clock_tree_built 1
    read_constraints constraints/irp_$mode.sdc
    write_sdc -no_timestamp $views/${top}_$mode.sdc
}

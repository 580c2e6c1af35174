# ============================================================================
# check_views.tcl
# Hand-off views are present and read back
# ============================================================================

source flow/setup.tcl

set top $::env(IRP_TOP)
set views $build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}

set failures 0

proc report {verdict kind file detail} {
    puts [format "%-4s  %-8s %-16s %s" $verdict $kind $file $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc present {kind file} {
    set path $::views/$file
    if {![file exists $path]} {
        report FAIL $kind $file "missing from $::views"
        return 0
    }
    if {[file size $path] == 0} {
        report FAIL $kind $file "empty"
        return 0
    }
    return 1
}

# A read fails on an error, and in strict mode also on any warning,
# because OpenSTA skips what it cannot match and goes on.
proc attempt {script {strict 0}} {
    utl::redirectStringBegin
    set failed [catch {uplevel #0 $script} message]
    set log [utl::redirectStringEnd]
    set errors [regexp -all -inline -line {^\[ERROR [A-Z]+-[0-9]+\].*$} $log]
    if {$failed} {
        lappend errors [lindex [split $message \n] 0]
        return [list 0 [lindex $errors 0]]
    }
    if {$strict} {
        lappend errors {*}[regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
    }
    if {[llength $errors]} {
        return [list 0 "[lindex $errors 0] ([llength $errors] messages)"]
    }
    return [list 1 $log]
}

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(IRP_VT) {
    set tag [string map {LVT L RVT R SLVT SL} $vt]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
    lappend lefs $platform/lef/$macro.lef
}
foreach lef $lefs {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The netlist with supplies is linked in an OpenROAD session of its own,
# because a second link_design in one session did not end within half an
# hour.
set pg_ports 0
set file ${top}_pg.v
if {[present netlist $file]} {
    set linker [join [list \
        [list foreach lef $lefs {read_lef $lef}] \
        [list read_verilog $views/$file] \
        [list link_design $top] \
        {puts "linked [llength [get_cells *]] [llength [get_ports *]]"}] \n]
    catch {exec openroad -no_init -exit << $linker 2>@1} output
    if {[regexp -line {^linked (\d+) (\d+)$} $output -> instances pg_ports]} {
        report PASS netlist $file "$instances instances, $pg_ports ports"
    } else {
        set errors [regexp -all -inline -line {^\[ERROR .*$|^Error.*$} $output]
        lappend errors [lindex [split [string trim $output] \n] end]
        report FAIL netlist $file "does not link: [lindex $errors 0]"
    }
}

set linked 0
set ports 0
set file $top.v
if {[present netlist $file]} {
    lassign [attempt [list read_verilog $views/$file]] ok detail
    if {$ok} {
        lassign [attempt [list link_design $top]] ok detail
    }
    if {$ok} {
        set linked 1
        set ports [llength [get_ports *]]
        report PASS netlist $file "[llength [get_cells *]] instances, $ports ports"
    } else {
        report FAIL netlist $file $detail
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

foreach corner {ss ff} {
    set file ${top}_$corner.spef
    if {![present spef $file]} {
        continue
    }
    if {!$linked} {
        report FAIL spef $file "not read, because $top.v did not link"
        continue
    }
    lassign [attempt [list read_spef $views/$file] 1] ok detail
    if {!$ok} {
        report FAIL spef $file $detail
        continue
    }
    lassign [attempt {report_parasitic_annotation}] ok annotation
    set unannotated ?
    set partial ?
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    report PASS spef $file "$unannotated drivers unannotated, $partial partly"
}

foreach mode {func shift} {
    set file ${top}_$mode.sdc
    if {![present sdc $file]} {
        continue
    }
    if {!$linked} {
        report FAIL sdc $file "not read, because $top.v did not link"
        continue
    }
    lassign [attempt [list read_sdc -mode $mode $views/$file] 1] ok detail
    if {!$ok} {
        report FAIL sdc $file $detail
        continue
    }
    report PASS sdc $file "read into mode $mode"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set file $top.lef
if {[present lef $file]} {
    lassign [attempt [list read_lef -library $views/$file]] ok detail
    set master [[ord::get_db] findMaster $top]
    if {!$ok} {
        report FAIL lef $file $detail
    } elseif {$master eq "NULL"} {
        report FAIL lef $file "no macro $top"
    } else {
        set pins {}
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict incr pins [[$box getTechLayer] getName]
                }
            }
        }
        set obstructions {}
        foreach box [$master getObstructions] {
            dict incr obstructions [[$box getTechLayer] getName]
        }
        set by_layer [join [lmap layer [lsort [dict keys $pins]] {list $layer [dict get $pins $layer]}] ", "]
        set detail "$signal_pins signal pins ($by_layer), obstructions on [lsort [dict keys $obstructions]]"
        if {$linked && $signal_pins != $ports} {
            report FAIL lef $file "$signal_pins signal pins for $ports ports of $top.v"
        } elseif {$pg_ports && [llength [$master getMTerms]] != $pg_ports} {
            report FAIL lef $file "[llength [$master getMTerms]] pins for $pg_ports ports of ${top}_pg.v"
        } elseif {![dict size $pins] || ![dict size $obstructions]} {
            report FAIL lef $file $detail
        } else {
            report PASS lef $file $detail
        }
    }
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

foreach corner {ss ff} {
    set file ${top}_$corner.lib
    if {![present liberty $file]} {
        continue
    }
    lassign [attempt [list read_liberty $views/$file] 1] ok detail
    if {!$ok} {
        report FAIL liberty $file $detail
        continue
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        report FAIL liberty $file "no cell ${top}_$corner/$top"
        continue
    }
    set model_pins 0
    foreach pin [get_lib_pins -quiet ${top}_$corner/$top/*] {
        if {![$pin is_bus]} {
            incr model_pins
        }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0 || ($pg_ports && $model_pins != $pg_ports)} {
        report FAIL liberty $file "$model_pins pins for $pg_ports ports of ${top}_pg.v, $arcs timing arc sets"
    } else {
        report PASS liberty $file "$model_pins pins, $arcs timing arc sets"
    }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set file $top.gds
if {[present gds $file]} {
    set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()), layout.cells())
}
    if {[catch {exec $::env(PYTHON_EXE) -c $reader $views/$file 2>@1} output]} {
        report FAIL gds $file "KLayout cannot read it: [lindex [split $output \n] end]"
    } elseif {[llength $output] != 2 || [lindex $output 0] ne $top} {
        report FAIL gds $file "top cells and cell count are $output, not $top alone"
    } else {
        report PASS gds $file "top cell $top, [lindex $output 1] cells"
    }
}

if {$failures} {
    puts "$failures views failed"
    exit 1
}
puts "every view of $top in $views read back"
exit 0

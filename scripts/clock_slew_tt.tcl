# ============================================================================
# clock_slew_tt.tcl
# Reading of clock-pin slew at TT on a database and its extraction
# ============================================================================

# Not a check: it prints the 60 clock pins with the largest slew at TT and
# how many pins of each kind it read, and judges nothing. Sign-off's clocks
# check judges the registers' clock pins against 60 ps at TT.
#
#   TT_DB=build/irp/5_eco.odb TT_SPEF=build/irp/5_eco.spef \
#       openroad -no_init -exit scripts/clock_slew_tt.tcl

set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib
read_liberty $libdir/fakeram_256x128.lib
read_db $::env(TT_DB)
read_spef $::env(TT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/irp_func.sdc
# Register, clock-gate and macro clock pins
set rows {}
set counts [dict create register 0 gate 0 macro 0 unmatched 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
        set names {clk rclk wclk}
    } elseif {[regexp {^ICG} [$master getName]]} {
        set kind gate
        set names {CLK}
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set kind register
        set names {CLK}
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $names || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "not found in the timer: $name"
            dict incr counts unmatched
            continue
        }
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
        }
        dict incr counts $kind
        lappend rows [list $slew [get_full_name $pin] [[$iterm getNet] getName] $kind]
    }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock pins read: [dict get $counts register] register, [dict get $counts gate] clock-gate,\
 [dict get $counts macro] macro, [dict get $counts unmatched] not found in the timer"
foreach row [lrange $rows 0 59] {
    lassign $row slew pin net kind
    puts [format "TT slew %.1f ps  %-8s %s  net %s" $slew $kind $pin $net]
}
if {[dict get $counts unmatched]} {
    error "[dict get $counts unmatched] clock pins were not found in the timer"
}

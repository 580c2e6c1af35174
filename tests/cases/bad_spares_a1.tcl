# ============================================================================
# bad_spares_a1.tcl
# A1 copy with one unused spare input untied
# ============================================================================

# The first NAND2 that the ECO left free in the group of its first used
# spare loses input A from its tie net. scripts/check_spares.tcl must fail on
# inputs_tied and name that pin.

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set listed {}
set file [open $::env(SPARES_USED)]
foreach line [split [read $file] \n] {
    lassign [regexp -all -inline {\S+} $line] change kind name
    if {$kind eq "spare"} {
        lappend listed $name
    }
}
close $file
if {![regexp {^spare_(\d+)_} [lindex $listed 0] -> group]} {
    error "no used spare in $::env(SPARES_USED)"
}

set inst ""
for {set index 0} {$index < 5} {incr index} {
    set name spare_${group}_NAND2_$index
    if {$name ni $listed && [$block findInst $name] ne "NULL"} {
        set inst [$block findInst $name]
        break
    }
}
if {$inst eq ""} {
    error "group $group has no unused NAND2"
}

# The cell keeps its dont_touch, so that only the tie check can see the fault
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
puts "untied: [$inst getName]/A"

write_db $::env(ECO_BAD_DB)

# ============================================================================
# bad_floorplan.tcl
# Deliberately wrong floorplan for the floorplan check
# ============================================================================

# Table copy 0 is turned to face the west edge and lnk_valid_i is moved to the
# east edge. scripts/check_floorplan.tcl must fail on both.

read_db $::env(IRP_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {\[0\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

set die   [$block getDieArea]
set bterm [$block findBTerm lnk_valid_i]
foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
}
set pin   [odb::dbBPin_create $bterm]
set layer [[ord::get_db_tech] findLayer M4]
set y     [expr {[$die yMax] / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + 24}]
$pin setPlacementStatus PLACED

file mkdir $::env(IRP_BUILD)/cases
write_db $::env(IRP_BUILD)/cases/bad_floorplan.odb

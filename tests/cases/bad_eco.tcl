# ============================================================================
# bad_eco.tcl
# A1 copy with a moved spare, added cell, rewired pin
# ============================================================================

# One unused spare XOR2 moves by two sites, one buffer is added and one pin
# of the minimal compare node goes to a spare tie. scripts/count_eco_gates.tcl
# must fail on all three.

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set inst [$block findInst spare_00_XOR2_4]
if {$inst eq "NULL"} {
    error "no spare_00_XOR2_4 in $::env(ECO_DB)"
}
lassign [$inst getLocation] x y
$inst setDoNotTouch 0
$inst setLocation [expr {$x + [ord::microns_to_dbu 0.108]}] $y
$inst setDoNotTouch 1
puts "moved: [$inst getName]"

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set extra [odb::dbInst_create $block $master bad_eco_buffer]
$extra setLocation $x $y
$extra setPlacementStatus PLACED
puts "added: [$extra getName]"

set node [$block findInst u_sel.u_tie_minimal/_3_]
set tie [[[$block findInst spare_00_tie_XOR2] findITerm L] getNet]
[$node findITerm B] disconnect
[$node findITerm B] connect $tie
puts "rewired: [$node getName] B"

write_db $::env(ECO_BAD_DB)

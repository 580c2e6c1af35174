# ============================================================================
# scan_swap.tcl
# Swap every plain flop for its scan flop
# ============================================================================

# scan_replace fails on ASAP7, so the swap is done on the database. DFFHQN
# and SDFH both store the inverse of D on QN (SDFH loads the inverse of SI
# while SE is high), so D and QN keep their nets.
#
# Until the chains are stitched, SI takes the flop's own QN. A tie cell for
# every flop would add one instance a flop that stitching removes again, and
# one shared tie net would span the die.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        lappend kept "[$inst getName] ($master_name)"
        continue
    }

    set name  [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data  [[$inst findITerm D] getNet]
    set out   [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm QN]  connect $out
    [$scan_inst findITerm SE]  connect $scan_enable
    [$scan_inst findITerm SI]  connect $out
    incr swapped
}

if {[llength $kept]} {
    error "flops without a scan twin:\n[join $kept \n]"
}
puts "Scan swap: $swapped flops replaced"

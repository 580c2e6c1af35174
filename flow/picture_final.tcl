# ============================================================================
# picture_final.tcl
# Layout picture of the routed block
# ============================================================================

source flow/setup.tcl

read_db $build/6_final.odb

set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Supply straps and fill hide the signal wiring, so they are left out
set options {}
foreach option {
    {Nets/Power false}
    {Nets/Ground false}
    {{Instances/Physical/Fill cell} false}
} {
    lappend options -display_option $option
}
save_image -area $area -width 480 {*}$options $build/irp_final.png

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

# With every net hidden, the macros, the density of the bands and the empty
# channels show at 320 pixels
set options {}
foreach option {
    {Nets/Signal false}
    {Nets/Clock false}
    {Nets/Power false}
    {Nets/Ground false}
    {Nets/Reset false}
    {{Instances/Physical/Fill cell} false}
    {{Heat Maps/Placement Density} true}
} {
    lappend options -display_option $option
}
save_image -area $area -width 640 {*}$options $build/irp_plan.png

# ============================================================================
# final_report.tcl
# Slack, worst paths by unit and stage-5 compare slack of the final database
# ============================================================================

# The final stage writes no timing report of its own. This reads the final
# database with the fix stage's extracted SPEF, as sign-off reads it at SS,
# and writes the same summary as the routed stages (6_final_summary.txt).

source flow/setup.tcl

read_db $build/6_final.odb
set ::clock_tree_built 1
set_parasitics
read_spef $build/5_fix.spef
read_constraints constraints/irp_func.sdc

set stage 6_final
source flow/report_timing.tcl
puts [exec cat $reports/6_final_summary.txt]

# ============================================================================
# irp_shift.sdc
# Scan shift mode constraints of irp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift loads every flop from its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets around their synchronizers
set_case_analysis 1 [get_ports scan_mode]

source constraints/irp_common.sdc

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Only the chains carry data in shift. Every other port takes the scan budget,
# 30% of the shift period each way, in place of its functional budget.
set core_inputs  [get_ports {lnk_valid_i lnk_flit_i[*] lnk_side_i[*] est_i[*] sa_gnt_i}]
set core_outputs [get_ports {lnk_crd_o[*] lnk_rdy_o sa_req_* xb_valid_o xb_flit_o[*] xb_side_o[*]}]

set_input_delay  {*}$outside -max $scan_budget $core_inputs
set_input_delay  {*}$outside -min 0            $core_inputs
set_output_delay {*}$outside -max $scan_budget $core_outputs
set_output_delay {*}$outside -min 0            $core_outputs

set_input_delay  {*}$apb_outside -max $scan_budget [get_ports {apb_*_i apb_*_i[*]}]
set_input_delay  {*}$apb_outside -min 0            [get_ports {apb_*_i apb_*_i[*]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {apb_*_o apb_*_o[*]}]
set_output_delay {*}$apb_outside -min 0            [get_ports {apb_*_o apb_*_o[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Both directions keep the functional bound of one clk period, which is the
# shift period here, because the tester runs the two clocks without a fixed
# phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the request direction
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# With scan_mode high the reset pins reach the core through the synchronizer
# bypass. They stay asynchronous to the shift clocks and are bounded to one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous edge has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

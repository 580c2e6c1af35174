# ============================================================================
# irp_func.sdc
# Functional mode constraints of irp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift is off in functional operation, so every flop loads D
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

source constraints/irp_common.sdc

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

# Link receive and credit return
set_input_delay  {*}$outside -max 400 [get_ports {lnk_valid_i lnk_flit_i[*] lnk_side_i[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {lnk_valid_i lnk_flit_i[*] lnk_side_i[*]}]
set_output_delay {*}$outside -max 400 [get_ports {lnk_crd_o[*] lnk_rdy_o}]
set_output_delay {*}$outside -min 0   [get_ports {lnk_crd_o[*] lnk_rdy_o}]

# Estimate bus
set_input_delay  {*}$outside -max 550 [get_ports {est_i[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {est_i[*]}]

# Switch allocator
set_input_delay  {*}$outside -max 500 [get_ports sa_gnt_i]
set_input_delay  {*}$outside -min 0   [get_ports sa_gnt_i]
set_output_delay {*}$outside -max 550 [get_ports {sa_req_*}]
set_output_delay {*}$outside -min 0   [get_ports {sa_req_*}]

# Crossbar
set_output_delay {*}$outside -max 550 [get_ports {xb_valid_o xb_flit_o[*] xb_side_o[*]}]
set_output_delay {*}$outside -min 0   [get_ports {xb_valid_o xb_flit_o[*] xb_side_o[*]}]

# ----------------------------------------------------------------------------
# APB interface
# ----------------------------------------------------------------------------

set apb_budget [expr {0.5 * [get_property [get_clocks pclk] period]}]

set_input_delay  {*}$apb_outside -max $apb_budget [get_ports {apb_*_i apb_*_i[*]}]
set_input_delay  {*}$apb_outside -min 0           [get_ports {apb_*_i apb_*_i[*]}]
set_output_delay {*}$apb_outside -max $apb_budget [get_ports {apb_*_o apb_*_o[*]}]
set_output_delay {*}$apb_outside -min 0           [get_ports {apb_*_o apb_*_o[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Read data and the error bit are loaded at the clk edge that raises the
# acknowledge and held until the next request. The slave loads them into
# prdata and pslverr at the first pclk edge at which the second stage of the
# acknowledge synchronizer is high, one pclk period after the first stage
# caught the acknowledge. Data, acknowledge and the core reset level are
# bounded to one clk period, which leaves the rest of that pclk period for
# the pclk skew between the first stage and prdata, and for setup.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Address, write data and direction are loaded at the pclk edge that raises
# the request and held until the acknowledge returns. The core loads them
# into core_write, core_addr and core_wdata at the first clk edge at which
# the second stage of the request synchronizer is high, two clk periods
# after the edge at which the first stage caught the request, and that edge
# can follow the request's arrival closely. Fields and request are bounded
# to one clk period, so the other period is left for the clk skew between
# the first stage and the field registers, which the bound ignores, and for
# setup.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between edges of unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously at the pin and enter through reset
# synchronizers. The wire to the first stage is bounded to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous edge has no hold requirement
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# irp_common.sdc
# Drivers, derates, resets and scan budgets of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are asynchronous at the pin. Their delay only anchors the
# set_max_delay bound of the mode file to a clock.
set_input_delay {*}$outside     -max 0 [get_ports rst_n]
set_input_delay {*}$outside     -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 0 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 run on clk and chain 15 on pclk, at 30% of the period
# each way. The functional mode keeps the same share of its own period.
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set core_in  {}
set core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in  "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}

set_input_delay  {*}$outside -max $scan_budget [get_ports $core_in]
set_input_delay  {*}$outside -min 0            [get_ports $core_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_out]
set_output_delay {*}$outside -min 0            [get_ports $core_out]

set_input_delay  {*}$apb_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_outside -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0            [get_ports {scan_out[15]}]

# ============================================================================
# irp.toml
# Sign-off configuration of base revision A0
# ============================================================================

include  = "signoff/irp.limits.toml"
design   = "design.json"
patience = 3

# The final database by default; -D stage=3_place judges the placed one,
# and -D build=build/NAME another build folder
[vars]
stage = "6_final"
build = "build/irp"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "$build/1_synth.v"
odb   = "$build/$stage.odb"
gds   = "$build/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irp_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

# The specification budgets the functional ports in func and the scan ports in
# shift. In shift every other port takes the scan ports' share of the period.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

# The functional SDC also budgets the scan ports, at 0.3 ns against the mean
# arrival, because scan_out is timed from its last flop in func as well.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["xb_side_o[7]", "xb_side_o[8]", "xb_side_o[9]", "xb_side_o[10]", "xb_side_o[11]",
          "xb_side_o[12]", "xb_side_o[13]", "xb_side_o[14]", "xb_side_o[15]"]
reason = "reserved sideband bits, driven 0 (interface section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["lnk_side_i[7]", "lnk_side_i[8]", "lnk_side_i[9]", "lnk_side_i[10]", "lnk_side_i[11]",
          "lnk_side_i[12]", "lnk_side_i[13]", "lnk_side_i[14]", "lnk_side_i[15]"]
reason = "reserved sideband bits, ignored on input (interface section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["lnk_side_i[3]"]
reason = "the class is taken from VC[2], which carries the same bit (interface section 2.2)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr_i[0]", "apb_paddr_i[1]"]
reason = "registers sit at word addresses and the byte offset is ignored (interface section 8)"

[[allow]]
what   = "unread_input"
names  = ["apb_penable_i"]
reason = "pready rises no earlier than the cycle after psel, so it always falls in the access phase and penable adds nothing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched in the layout, so scan_out is rewired after
# synthesis. The netlists are compared with the RTL with scan_en low, and the
# shift itself is covered by the project's shift simulation. scan_mode stays
# free, because the reset bypass that it selects is in the RTL and the bench
# tests it.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by flow/dft.tcl after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# APB handshake: the request and acknowledge toggles are the only signals that
# cross raw, each into a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req_pclk_reg", "u_apb.ack_clk_reg"]
reason = "four-phase handshake of every APB access, two stages each way"

# Address, data and direction are held from before the request rises until
# the acknowledge is seen, and the response is held the same way.
[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_write_reg", "u_apb.request_wdata[*]_reg", "u_apb.request_addr[*]_reg"]
reason = "held while the request is up, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response_err_reg", "u_apb.response_rdata[*]_reg"]
reason = "held until the next request, captured on the synchronized acknowledge"

# Resets enter each domain through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous assertion at the pins, synchronous release in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.delayed_reg"]
reason = "core-in-reset level into the APB domain, where accesses end with an error"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/model/irp_fault_pkg.sv", "tb/model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/model/irp_fault_pkg.sv", "tb/model/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The sustained workload run of the bench gives the activity. Each bump is fed
# as points on the M9 straps of its rail under its 16 um pad, on a 50 um grid
# per rail. The points are written by flow/bump_sources.tcl from the floorplan
# (die 190.08 um square) and must be written again when the die changes.
# Three VDD pads cover no VDD strap at the 21.6 um strap pitch, so they feed
# nothing.
[power]
workload = "test=workload"
# VDD: 9 bumps, 30 points
sources.VDD = [
    ["M9", 49.360, 37.040],
    ["M9", 49.360, 41.040],
    ["M9", 49.360, 45.040],
    ["M9", 49.360, 49.040],
    ["M9", 49.360, 53.040],
    ["M9", 49.360, 87.040],
    ["M9", 49.360, 91.040],
    ["M9", 49.360, 95.040],
    ["M9", 49.360, 99.040],
    ["M9", 49.360, 103.040],
    ["M9", 49.360, 137.040],
    ["M9", 49.360, 141.040],
    ["M9", 49.360, 145.040],
    ["M9", 49.360, 149.040],
    ["M9", 49.360, 153.040],
    ["M9", 92.560, 37.040],
    ["M9", 92.560, 41.040],
    ["M9", 92.560, 45.040],
    ["M9", 92.560, 49.040],
    ["M9", 92.560, 53.040],
    ["M9", 92.560, 87.040],
    ["M9", 92.560, 91.040],
    ["M9", 92.560, 95.040],
    ["M9", 92.560, 99.040],
    ["M9", 92.560, 103.040],
    ["M9", 92.560, 137.040],
    ["M9", 92.560, 141.040],
    ["M9", 92.560, 145.040],
    ["M9", 92.560, 149.040],
    ["M9", 92.560, 153.040],
]
# VSS: 16 bumps, 80 points
sources.VSS = [
    ["M9", 25.760, 12.040],
    ["M9", 25.760, 16.040],
    ["M9", 25.760, 20.040],
    ["M9", 25.760, 24.040],
    ["M9", 25.760, 28.040],
    ["M9", 25.760, 62.040],
    ["M9", 25.760, 66.040],
    ["M9", 25.760, 70.040],
    ["M9", 25.760, 74.040],
    ["M9", 25.760, 78.040],
    ["M9", 25.760, 112.040],
    ["M9", 25.760, 116.040],
    ["M9", 25.760, 120.040],
    ["M9", 25.760, 124.040],
    ["M9", 25.760, 128.040],
    ["M9", 25.760, 162.040],
    ["M9", 25.760, 166.040],
    ["M9", 25.760, 170.040],
    ["M9", 25.760, 174.040],
    ["M9", 25.760, 178.040],
    ["M9", 68.960, 12.040],
    ["M9", 68.960, 16.040],
    ["M9", 68.960, 20.040],
    ["M9", 68.960, 24.040],
    ["M9", 68.960, 28.040],
    ["M9", 68.960, 62.040],
    ["M9", 68.960, 66.040],
    ["M9", 68.960, 70.040],
    ["M9", 68.960, 74.040],
    ["M9", 68.960, 78.040],
    ["M9", 68.960, 112.040],
    ["M9", 68.960, 116.040],
    ["M9", 68.960, 120.040],
    ["M9", 68.960, 124.040],
    ["M9", 68.960, 128.040],
    ["M9", 68.960, 162.040],
    ["M9", 68.960, 166.040],
    ["M9", 68.960, 170.040],
    ["M9", 68.960, 174.040],
    ["M9", 68.960, 178.040],
    ["M9", 112.500, 12.040],
    ["M9", 112.500, 16.040],
    ["M9", 112.500, 20.040],
    ["M9", 112.500, 24.040],
    ["M9", 112.500, 28.040],
    ["M9", 112.500, 62.040],
    ["M9", 112.500, 66.040],
    ["M9", 112.500, 70.040],
    ["M9", 112.500, 74.040],
    ["M9", 112.500, 78.040],
    ["M9", 112.500, 112.040],
    ["M9", 112.500, 116.040],
    ["M9", 112.500, 120.040],
    ["M9", 112.500, 124.040],
    ["M9", 112.500, 128.040],
    ["M9", 112.500, 162.040],
    ["M9", 112.500, 166.040],
    ["M9", 112.500, 170.040],
    ["M9", 112.500, 174.040],
    ["M9", 112.500, 178.040],
    ["M9", 176.960, 12.040],
    ["M9", 176.960, 16.040],
    ["M9", 176.960, 20.040],
    ["M9", 176.960, 24.040],
    ["M9", 176.960, 28.040],
    ["M9", 176.960, 62.040],
    ["M9", 176.960, 66.040],
    ["M9", 176.960, 70.040],
    ["M9", 176.960, 74.040],
    ["M9", 176.960, 78.040],
    ["M9", 176.960, 112.040],
    ["M9", 176.960, 116.040],
    ["M9", 176.960, 120.040],
    ["M9", 176.960, 124.040],
    ["M9", 176.960, 128.040],
    ["M9", 176.960, 162.040],
    ["M9", 176.960, 166.040],
    ["M9", 176.960, 170.040],
    ["M9", 176.960, 174.040],
    ["M9", 176.960, 178.040],
]

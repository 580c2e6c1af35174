# ============================================================================
# irp_a1_common.toml
# Sign-off settings that A1 and the proof of each change share
# ============================================================================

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

# Each reset pin enters every domain that it resets through its own
# two-stage synchronizer: rst_n into clk, presetn into pclk and into clk.
# Assertion and release are both synchronous. The clear of the open-packet
# records is the OR of the two clk synchronizer outputs, so no gate stands
# ahead of a first stage.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "asynchronous at the pins, sampled by a two-stage synchronizer of their own in each domain; both pins are combined only after their clk synchronizers"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.delayed_reg"]
reason = "core-in-reset level into the APB domain, where accesses end with an error"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["build/a1/tb/model/irp_fault_pkg.sv", "build/a1/tb/model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/a1/tb/model/irp_fault_pkg.sv", "build/a1/tb/model/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------

# The sustained workload run of the bench gives the activity. Each rail has
# 16 bumps on a 50 um grid, and each bump is fed as points on the M9 straps
# of its rail under its 16 um pad. The points are written by
# flow/bump_sources.tcl from the floorplan (die 190.08 um square) and must
# be written again when the die or the straps change.
[power]
workload = "test=workload"
# VDD: 16 bumps, 152 points
sources.VDD = [
    ["M9", 10.665, 2.151],
    ["M9", 10.665, 6.151],
    ["M9", 10.665, 10.151],
    ["M9", 10.665, 14.151],
    ["M9", 4.415, 2.151],
    ["M9", 4.415, 6.151],
    ["M9", 4.415, 10.151],
    ["M9", 4.415, 14.151],
    ["M9", 10.665, 49.540],
    ["M9", 10.665, 53.540],
    ["M9", 10.665, 57.540],
    ["M9", 10.665, 61.540],
    ["M9", 10.665, 65.540],
    ["M9", 4.415, 49.540],
    ["M9", 4.415, 53.540],
    ["M9", 4.415, 57.540],
    ["M9", 4.415, 61.540],
    ["M9", 4.415, 65.540],
    ["M9", 10.665, 99.540],
    ["M9", 10.665, 103.540],
    ["M9", 10.665, 107.540],
    ["M9", 10.665, 111.540],
    ["M9", 10.665, 115.540],
    ["M9", 4.415, 99.540],
    ["M9", 4.415, 103.540],
    ["M9", 4.415, 107.540],
    ["M9", 4.415, 111.540],
    ["M9", 4.415, 115.540],
    ["M9", 10.665, 149.540],
    ["M9", 10.665, 153.540],
    ["M9", 10.665, 157.540],
    ["M9", 10.665, 161.540],
    ["M9", 10.665, 165.540],
    ["M9", 4.415, 149.540],
    ["M9", 4.415, 153.540],
    ["M9", 4.415, 157.540],
    ["M9", 4.415, 161.540],
    ["M9", 4.415, 165.540],
    ["M9", 60.665, 2.151],
    ["M9", 60.665, 6.151],
    ["M9", 60.665, 10.151],
    ["M9", 60.665, 14.151],
    ["M9", 54.415, 2.151],
    ["M9", 54.415, 6.151],
    ["M9", 54.415, 10.151],
    ["M9", 54.415, 14.151],
    ["M9", 60.665, 49.540],
    ["M9", 60.665, 53.540],
    ["M9", 60.665, 57.540],
    ["M9", 60.665, 61.540],
    ["M9", 60.665, 65.540],
    ["M9", 54.415, 49.540],
    ["M9", 54.415, 53.540],
    ["M9", 54.415, 57.540],
    ["M9", 54.415, 61.540],
    ["M9", 54.415, 65.540],
    ["M9", 60.665, 99.540],
    ["M9", 60.665, 103.540],
    ["M9", 60.665, 107.540],
    ["M9", 60.665, 111.540],
    ["M9", 60.665, 115.540],
    ["M9", 54.415, 99.540],
    ["M9", 54.415, 103.540],
    ["M9", 54.415, 107.540],
    ["M9", 54.415, 111.540],
    ["M9", 54.415, 115.540],
    ["M9", 60.665, 149.540],
    ["M9", 60.665, 153.540],
    ["M9", 60.665, 157.540],
    ["M9", 60.665, 161.540],
    ["M9", 60.665, 165.540],
    ["M9", 54.415, 149.540],
    ["M9", 54.415, 153.540],
    ["M9", 54.415, 157.540],
    ["M9", 54.415, 161.540],
    ["M9", 54.415, 165.540],
    ["M9", 110.665, 2.151],
    ["M9", 110.665, 6.151],
    ["M9", 110.665, 10.151],
    ["M9", 110.665, 14.151],
    ["M9", 104.415, 2.151],
    ["M9", 104.415, 6.151],
    ["M9", 104.415, 10.151],
    ["M9", 104.415, 14.151],
    ["M9", 110.665, 49.540],
    ["M9", 110.665, 53.540],
    ["M9", 110.665, 57.540],
    ["M9", 110.665, 61.540],
    ["M9", 110.665, 65.540],
    ["M9", 104.415, 49.540],
    ["M9", 104.415, 53.540],
    ["M9", 104.415, 57.540],
    ["M9", 104.415, 61.540],
    ["M9", 104.415, 65.540],
    ["M9", 110.665, 99.540],
    ["M9", 110.665, 103.540],
    ["M9", 110.665, 107.540],
    ["M9", 110.665, 111.540],
    ["M9", 110.665, 115.540],
    ["M9", 104.415, 99.540],
    ["M9", 104.415, 103.540],
    ["M9", 104.415, 107.540],
    ["M9", 104.415, 111.540],
    ["M9", 104.415, 115.540],
    ["M9", 110.665, 149.540],
    ["M9", 110.665, 153.540],
    ["M9", 110.665, 157.540],
    ["M9", 110.665, 161.540],
    ["M9", 110.665, 165.540],
    ["M9", 104.415, 149.540],
    ["M9", 104.415, 153.540],
    ["M9", 104.415, 157.540],
    ["M9", 104.415, 161.540],
    ["M9", 104.415, 165.540],
    ["M9", 160.665, 2.151],
    ["M9", 160.665, 6.151],
    ["M9", 160.665, 10.151],
    ["M9", 160.665, 14.151],
    ["M9", 154.415, 2.151],
    ["M9", 154.415, 6.151],
    ["M9", 154.415, 10.151],
    ["M9", 154.415, 14.151],
    ["M9", 160.665, 49.540],
    ["M9", 160.665, 53.540],
    ["M9", 160.665, 57.540],
    ["M9", 160.665, 61.540],
    ["M9", 160.665, 65.540],
    ["M9", 154.415, 49.540],
    ["M9", 154.415, 53.540],
    ["M9", 154.415, 57.540],
    ["M9", 154.415, 61.540],
    ["M9", 154.415, 65.540],
    ["M9", 160.665, 99.540],
    ["M9", 160.665, 103.540],
    ["M9", 160.665, 107.540],
    ["M9", 160.665, 111.540],
    ["M9", 160.665, 115.540],
    ["M9", 154.415, 99.540],
    ["M9", 154.415, 103.540],
    ["M9", 154.415, 107.540],
    ["M9", 154.415, 111.540],
    ["M9", 154.415, 115.540],
    ["M9", 160.665, 149.540],
    ["M9", 160.665, 153.540],
    ["M9", 160.665, 157.540],
    ["M9", 160.665, 161.540],
    ["M9", 160.665, 165.540],
    ["M9", 154.415, 149.540],
    ["M9", 154.415, 153.540],
    ["M9", 154.415, 157.540],
    ["M9", 154.415, 161.540],
    ["M9", 154.415, 165.540],
]
# VSS: 16 bumps, 152 points
sources.VSS = [
    ["M9", 35.665, 24.540],
    ["M9", 35.665, 28.540],
    ["M9", 35.665, 32.540],
    ["M9", 35.665, 36.540],
    ["M9", 35.665, 40.540],
    ["M9", 29.415, 24.540],
    ["M9", 29.415, 28.540],
    ["M9", 29.415, 32.540],
    ["M9", 29.415, 36.540],
    ["M9", 29.415, 40.540],
    ["M9", 35.665, 74.540],
    ["M9", 35.665, 78.540],
    ["M9", 35.665, 82.540],
    ["M9", 35.665, 86.540],
    ["M9", 35.665, 90.540],
    ["M9", 29.415, 74.540],
    ["M9", 29.415, 78.540],
    ["M9", 29.415, 82.540],
    ["M9", 29.415, 86.540],
    ["M9", 29.415, 90.540],
    ["M9", 35.665, 124.540],
    ["M9", 35.665, 128.540],
    ["M9", 35.665, 132.540],
    ["M9", 35.665, 136.540],
    ["M9", 35.665, 140.540],
    ["M9", 29.415, 124.540],
    ["M9", 29.415, 128.540],
    ["M9", 29.415, 132.540],
    ["M9", 29.415, 136.540],
    ["M9", 29.415, 140.540],
    ["M9", 35.665, 174.540],
    ["M9", 35.665, 178.540],
    ["M9", 35.665, 182.540],
    ["M9", 35.665, 186.540],
    ["M9", 29.415, 174.540],
    ["M9", 29.415, 178.540],
    ["M9", 29.415, 182.540],
    ["M9", 29.415, 186.540],
    ["M9", 85.665, 24.540],
    ["M9", 85.665, 28.540],
    ["M9", 85.665, 32.540],
    ["M9", 85.665, 36.540],
    ["M9", 85.665, 40.540],
    ["M9", 79.415, 24.540],
    ["M9", 79.415, 28.540],
    ["M9", 79.415, 32.540],
    ["M9", 79.415, 36.540],
    ["M9", 79.415, 40.540],
    ["M9", 85.665, 74.540],
    ["M9", 85.665, 78.540],
    ["M9", 85.665, 82.540],
    ["M9", 85.665, 86.540],
    ["M9", 85.665, 90.540],
    ["M9", 79.415, 74.540],
    ["M9", 79.415, 78.540],
    ["M9", 79.415, 82.540],
    ["M9", 79.415, 86.540],
    ["M9", 79.415, 90.540],
    ["M9", 85.665, 124.540],
    ["M9", 85.665, 128.540],
    ["M9", 85.665, 132.540],
    ["M9", 85.665, 136.540],
    ["M9", 85.665, 140.540],
    ["M9", 79.415, 124.540],
    ["M9", 79.415, 128.540],
    ["M9", 79.415, 132.540],
    ["M9", 79.415, 136.540],
    ["M9", 79.415, 140.540],
    ["M9", 85.665, 174.540],
    ["M9", 85.665, 178.540],
    ["M9", 85.665, 182.540],
    ["M9", 85.665, 186.540],
    ["M9", 79.415, 174.540],
    ["M9", 79.415, 178.540],
    ["M9", 79.415, 182.540],
    ["M9", 79.415, 186.540],
    ["M9", 135.665, 24.540],
    ["M9", 135.665, 28.540],
    ["M9", 135.665, 32.540],
    ["M9", 135.665, 36.540],
    ["M9", 135.665, 40.540],
    ["M9", 129.415, 24.540],
    ["M9", 129.415, 28.540],
    ["M9", 129.415, 32.540],
    ["M9", 129.415, 36.540],
    ["M9", 129.415, 40.540],
    ["M9", 135.665, 74.540],
    ["M9", 135.665, 78.540],
    ["M9", 135.665, 82.540],
    ["M9", 135.665, 86.540],
    ["M9", 135.665, 90.540],
    ["M9", 129.415, 74.540],
    ["M9", 129.415, 78.540],
    ["M9", 129.415, 82.540],
    ["M9", 129.415, 86.540],
    ["M9", 129.415, 90.540],
    ["M9", 135.665, 124.540],
    ["M9", 135.665, 128.540],
    ["M9", 135.665, 132.540],
    ["M9", 135.665, 136.540],
    ["M9", 135.665, 140.540],
    ["M9", 129.415, 124.540],
    ["M9", 129.415, 128.540],
    ["M9", 129.415, 132.540],
    ["M9", 129.415, 136.540],
    ["M9", 129.415, 140.540],
    ["M9", 135.665, 174.540],
    ["M9", 135.665, 178.540],
    ["M9", 135.665, 182.540],
    ["M9", 135.665, 186.540],
    ["M9", 129.415, 174.540],
    ["M9", 129.415, 178.540],
    ["M9", 129.415, 182.540],
    ["M9", 129.415, 186.540],
    ["M9", 185.665, 24.540],
    ["M9", 185.665, 28.540],
    ["M9", 185.665, 32.540],
    ["M9", 185.665, 36.540],
    ["M9", 185.665, 40.540],
    ["M9", 179.415, 24.540],
    ["M9", 179.415, 28.540],
    ["M9", 179.415, 32.540],
    ["M9", 179.415, 36.540],
    ["M9", 179.415, 40.540],
    ["M9", 185.665, 74.540],
    ["M9", 185.665, 78.540],
    ["M9", 185.665, 82.540],
    ["M9", 185.665, 86.540],
    ["M9", 185.665, 90.540],
    ["M9", 179.415, 74.540],
    ["M9", 179.415, 78.540],
    ["M9", 179.415, 82.540],
    ["M9", 179.415, 86.540],
    ["M9", 179.415, 90.540],
    ["M9", 185.665, 124.540],
    ["M9", 185.665, 128.540],
    ["M9", 185.665, 132.540],
    ["M9", 185.665, 136.540],
    ["M9", 185.665, 140.540],
    ["M9", 179.415, 124.540],
    ["M9", 179.415, 128.540],
    ["M9", 179.415, 132.540],
    ["M9", 179.415, 136.540],
    ["M9", 179.415, 140.540],
    ["M9", 185.665, 174.540],
    ["M9", 185.665, 178.540],
    ["M9", 185.665, 182.540],
    ["M9", 185.665, 186.540],
    ["M9", 179.415, 174.540],
    ["M9", 179.415, 178.540],
    ["M9", 179.415, 182.540],
    ["M9", 179.415, 186.540],
]

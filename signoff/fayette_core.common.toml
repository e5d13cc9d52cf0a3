# ============================================================================
# fayette_core.common.toml : top-level settings of release 1.1 and its ECO
# ============================================================================

# ============================================================================
# Macros
# ============================================================================

# Kit memories, found with their views and behavioural models in the PDK
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc = ["constraints/fayette_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fayette_core.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fayette_core.capture.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement. The RTL ties the top's own scan outputs low."

# ============================================================================
# Crossings
# ============================================================================
# Resets are asserted asynchronously and released through the two-stage
# synchronizer of each domain that they reach
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset port reaches only reset synchronizers and the reset-request synchronizers of the other domains"

# The scan enable holds every clock gate open, so FIFO entries load in every
# shift cycle
[[crossing]]
scheme = "other"
from = ["u_host_ingress.u_fifo_write.g_entry[*].word"]
modes = ["shift"]
reason = "the scan muxes take every register's data while shifting, so no functional value crosses"

# In the test modes the tester drives each reset port on the test clock of
# the domain that it resets, and the bypass takes it straight to the
# registers. Only the reset-request synchronizers of the other domains see
# it as a foreign signal.
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_host_n"]
to = ["u_host_ingress.u_core_active_sync.stage1", "u_host_ingress.u_host_active_sync.stage1", "u_apb_regfile.u_slave.u_core_active_sync.stage1"]
modes = ["shift", "capture"]
reason = "a reset port reaches another domain only at the first stage of that domain's reset-request synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_host_n", "rst_apb_n"]
modes = ["shift", "capture"]
reason = "each reset port is timed as an input on the test clock of the domain that it resets, with recovery and removal through the reset bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_ingress.u_fifo_write.write_pointer_gray", "u_host_ingress.u_fifo_read.read_pointer_gray"]
reason = "Gray-coded FIFO pointers change one bit per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regfile.u_slave.request", "u_apb_regfile.u_registers.acknowledge"]
reason = "request and acknowledge of the four-phase APB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_host_ingress.u_fifo_write.g_entry[*].word"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.u_slave.access_address", "u_apb_regfile.u_slave.access_write", "u_apb_regfile.u_slave.access_wdata"]
reason = "held from the request until the acknowledge returns, and taken in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regfile.u_registers.response_data", "u_apb_regfile.u_registers.response_error"]
reason = "held until the request falls, and taken in clk_apb on the synchronized acknowledge"

# ============================================================================
# Decks
# ============================================================================
# No [decks] table of its own: the kit's main, extra and density rules all
# run on the top's filled GDS (about 21 minutes). A release run leaves the
# extra rules out, as it does for every design of over 10,000 cells.

# ============================================================================
# Structure
# ============================================================================
# The registers are 16 bits wide at word addresses, and the APB slave
# starts an access on apb_psel alone, so that an access already in its
# access phase when an APB reset ends still completes.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register holds at most 16 written bits at a word address, and an access starts on apb_psel alone, so the byte address bits, the upper write data bits and apb_penable carry nothing that the registers take"

# ============================================================================
# Own decks
# ============================================================================
# The kit's space beside a TopMetal2 line wider than 5 um (TM2.bR), which
# the kit's deck does not report where both lines are wide
[decks]
own = ["signoff/decks/wide_line_space.drc"]

# ============================================================================
# beacon_group.common.toml : partition settings of release 1.1 and its ECO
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
sdc = ["constraints/beacon_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beacon_group.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/beacon_group.capture.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Derived from the top's floorplan in the Fayette-BSG timing constraints,
# section 4. The other level takes half of the period after uncertainty in
# func, and 30% of the 40 ns period in shift and capture, as at the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# The top's repeaters drive every input, clocks included, and load every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 50

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after the first global placement. The RTL ties scan_out low."

# ============================================================================
# Structure
# ============================================================================
# The partition keeps the scan ports of the plan, but its reset arrives
# already synchronized from the top, whose reset synchronizers take the
# test-mode bypass, so nothing inside the partition reads test_mode.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is synchronized at the top, where test_mode bypasses the reset synchronizers; the partition has no other use for it"

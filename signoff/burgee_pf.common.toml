# ============================================================================
# burgee_pf.common.toml : ports, macros and scan of every release
# ============================================================================

# ============================================================================
# Port budgets left to the project
# ============================================================================

# Every ready is registered at its receiving end and gets the budget of its
# interface. The scan ports carry nothing in func and get 450 ps there,
# half of the 1.1 GHz period, at every grade. rst_n is bounded by
# set_max_delay and needs only its driver.

[[timing.port]]
name = ["obs_ready"]
modes = ["func"]
output_ns = [0.0, 0.360]
load_ff = 4

[[timing.port]]
name = ["stat_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cand_ready"]
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# ============================================================================
# Macros and their behavioural models
# ============================================================================

[[macro]]
name  = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the 16 scan chains are stitched by placement after the first global placement, and again along the clock leaves once the tree is built"

# ============================================================================
# Reset
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "rst_n is held high during scan shift, and the synchronizer flops stay out of the chains"

# ============================================================================
# Structure
# ============================================================================

# The interface ignores bits 92 to 72 of every packet.
[[allow]]
what   = "unread_input"
names  = [
  "obs_data[72]", "obs_data[73]", "obs_data[74]", "obs_data[75]", "obs_data[76]",
  "obs_data[77]", "obs_data[78]", "obs_data[79]", "obs_data[80]", "obs_data[81]",
  "obs_data[82]", "obs_data[83]", "obs_data[84]", "obs_data[85]", "obs_data[86]",
  "obs_data[87]", "obs_data[88]", "obs_data[89]", "obs_data[90]", "obs_data[91]",
  "obs_data[92]",
]
reason = "bits 92 to 72 of obs_data are ignored in observations and configuration packets alike"

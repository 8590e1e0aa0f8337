# Burgee-PF release 3.0 sign-off limits: the 1.2 GHz speed grade on the
# outline of release 2.0. The ports, corners, uncertainties, layers, supply
# drop and cell ceiling are those of every release; the main clock is
# 833 ps, and each SRAM's power is taken at the same energy per access,
# accessed every cycle at 1.2 GHz (x 909/833).
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the corrected 50,000 cells at eight lanes

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the slice's power

[power]
macro_mw.fakeram7_256x34 = 2.19 # 2 mW at 1.1 GHz, accessed every cycle
macro_mw.fakeram7_256x32 = 2.19 # 2 mW at 1.1 GHz
macro_mw.fakeram7_128x64 = 3.28 # 3 mW at 1.1 GHz
macro_mw.fakeram7_64x28 = 1.10  # 1 mW at 1.1 GHz

# Main clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clock from the slice's spine tap at the southwest corner
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4

# Observation port inputs, adjacent slice controller: the same time outside
# the block as at 1.1 GHz
[[timing.port]]
name = ["obs_valid", "obs_data"]
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Candidate port outputs, LLC request queue
[[timing.port]]
name = ["cand_valid", "cand_data"]
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Status port outputs, through the slice's farther ring stop
[[timing.port]]
name = ["stat_valid", "stat_data"]
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Data and scan ports in scan shift
[[timing.port]]
name = ["scan_*", "obs_*", "cand_*", "stat_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained workload throughput, per 1000 cycles as at 1.1 GHz
[[goal]]
figure = "bench_candidates_per_kcycle"
min = 2000

[[goal]]
figure = "bench_updates_per_kcycle"
min = 1000

# Release 2.0's outline: die area a tenth under the outline frozen at eight
# lanes (40,928.1 um2), at 1.2:1 within the placement grid
[[goal]]
figure = "die_area_um2"
max = 36835.3

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.195
max = 1.205

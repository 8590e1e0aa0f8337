# Burgee-PF release 2.0 sign-off limits: the limits of every release, and
# the outline of the area-recovery derivative
include = "signoff/burgee_pf.limits.toml"

# Die area recovered by a tenth against the outline frozen at eight lanes
# (40,928.1 um2 at 221.616 x 184.680 um)
[[goal]]
figure = "die_area_um2"
max = 36835.3

# The same 1.2:1 width to height, within the placement grid
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.195
max = 1.205

# ============================================================================
# burgee_pf_eco.toml : sign-off configuration of the release 1.1 ECO
# ============================================================================

include = ["signoff/burgee_pf.limits.toml", "signoff/burgee_pf.common.toml",
           "signoff/burgee_pf.modes.toml"]
design  = "eco/design.json"
patience = 2

# The RTL and the testbench are the copies that make patches from eco/.
[vars]
build = "build/burgee_pf_eco"
start = "build/burgee_pf/final.def"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# A functional ECO on the routed database of release 1.0 keeps the ports,
# their pins and order, the outline, the place of every cell of that
# database and the clock tree. The gates of the two old cones that the patch
# leaves without a load are removed, and are listed by the names that the
# patch report gives.
[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # removed gates of the two replaced cones
  "_82608_", "_62945_", "_82607_", "_62944_", "_62942_", "_62906_", "_62940_",
  "_62891_", "_62896_", "_62899_", "_62902_", "_62905_", "_62914_", "_62939_",
  "_62922_", "_62845_", "_62850_", "_62853_", "_62887_", "_62890_", "_62895_",
  "_62930_", "_62938_", "_62844_", "_62843_",
  # the ENABLE register under its release 1.0 and release 1.1 names
  "u_config.enable$_SDFFE_PP1P_", "u_config.enable$_SDFFE_PP0P_",
]
reason = "the gates of the replaced cones of ENABLE and stat_data bit 0 are removed because no pin reads them any more, and the ENABLE register keeps its cell, place and scan link under the name that synthesis now gives it, whose suffix holds the reset value"

# ============================================================================
# Goals of the ECO
# ============================================================================

# Set from the patch, before its layout run. The cone comparison found two
# registers changed (ENABLE and stat_data bit 0) and 23 gates to add, whose
# pins touch 105 nets. The old cones are taken to be about as large, so
# about as many gates fall out and their inputs add some 50 nets. The
# bounds leave room for cells that the post-route repair may add or resize
# on those paths.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 200

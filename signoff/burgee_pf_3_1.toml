# ============================================================================
# burgee_pf_3_1.toml : sign-off configuration of release 3.1
# ============================================================================

include = ["signoff/burgee_pf_3_0.limits.toml", "signoff/burgee_pf.common.toml"]
design  = "eco/release_3_1/design.json"
patience = 2

# Release 3.0 with the ready inputs at the last multiplexer, at 833 ps on
# release 2.0's outline. The constraints take the period from CLOCK_PERIOD.
[vars]
build = "build/burgee_pf_3_1"

[[mode]]
name = "func"
sdc  = ["constraints/burgee_pf.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/burgee_pf.sdc"]
vars = { CLOCK_PERIOD = "833" }

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

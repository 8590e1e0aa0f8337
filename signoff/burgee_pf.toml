# ============================================================================
# burgee_pf.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/burgee_pf.limits.toml", "signoff/burgee_pf.common.toml",
           "signoff/burgee_pf.modes.toml"]
design  = "design.json"
patience = 2

# The build folder may be named with -D build=FOLDER, for a layout built
# elsewhere than the default.
[vars]
build = "build/burgee_pf"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"


# ============================================================================
# burgee_pf_2_0.toml : sign-off configuration of release 2.0
# ============================================================================

include = ["signoff/burgee_pf_2_0.limits.toml", "signoff/burgee_pf.common.toml",
           "signoff/burgee_pf.modes.toml"]
design  = "eco/release_2_0/design.json"
patience = 2

# The RTL and the testbench are the copies that make patches from eco/, the
# patches of releases 1.1, 1.2 and 1.3 in turn. Release 2.0 builds them
# through the whole flow on its own outline.
[vars]
build = "build/burgee_pf_2_0"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ============================================================================
# burgee_pf.modes.toml : modes of the 1.1 GHz releases
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/burgee_pf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/burgee_pf.sdc"]

# ============================================================================
# settings_3_0.tcl : outline, floorplan and clock of release 3.0
# ============================================================================

# Release 3.0 is release 2.0 at 833 ps. It keeps the stages of release 1.0
# and sets these values over flow/settings.tcl. The period itself comes
# from CLOCK_PERIOD, which make sets for the release.

# ============================================================================
# Floorplan
# ============================================================================

# Release 2.0's die of 209.952 x 174.960 um: 632 rows of 3,808 sites
set frozen_core          {205.632 170.640}
set utilization          0.71

# The two ways of each bank column two M4 tracks apart, as in release 2.0
set bank_way_pitch       42.096

# ============================================================================
# Timing repair
# ============================================================================

# The observation inputs share the ingress packet registers' D pins with
# the stat_ready pop, which has 303 ps inside the block. Their hold delay
# goes at their port buffers, where 443 ps of setup budget is free.
set port_hold_ports      {obs_valid obs_data*}

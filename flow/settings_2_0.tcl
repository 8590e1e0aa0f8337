# ============================================================================
# settings_2_0.tcl : outline and floorplan of release 2.0
# ============================================================================

# Release 2.0 keeps the stages of release 1.0 and sets these values over
# flow/settings.tcl.

# ============================================================================
# Floorplan
# ============================================================================

# Die of 209.952 x 174.960 um (36,733 um2, aspect 1.2000): 632 rows, the
# most at 1.2 to 1 under the area goal, and 3,808 sites.
set frozen_core          {205.632 170.640}

# Cells and macros of the synthesized netlist over that core
set utilization          0.71

# The ways of a bank column stack without a gap, which leaves 2.64 um
# between the two bank rows. The M4 track pitch keeps the SRAM pins on
# track.
set macro_grid_y         0.048

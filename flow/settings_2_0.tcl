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

# The two ways of each bank column stand two M4 tracks apart, 42.096 um
# from one lower edge to the next, so the upper ways stand off the row
# grid. Abutting ways left the wires to the upper way's lowest pins too
# close to the lower way's M4 obstruction (16 spacing faults, run 018).
# The rows of banks keep 2.30 um between them.
set bank_way_pitch       42.096

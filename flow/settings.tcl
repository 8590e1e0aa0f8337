# ============================================================================
# settings.tcl : floorplan and placement settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Cells and macros over the core at the start, and die width over height
set utilization          0.63
set aspect_ratio         1.2

# Core inset from the die edge. A multiple of 2.16 um keeps the rows (0.27)
# and the M4 tracks at the macros' pins (0.048) in step.
set core_margin          2.16
set macro_grid_y         2.16

# Least channel in front of a macro pin edge, and between macros that takes
# standard cells. Narrower gaps are blocked.
set channel_width        14.0
set macro_halo_x         1.08
set macro_halo_y         0.54

# Metadata bank field on the east side, 4 banks across and 2 high
set bank_field_width     128.0
set bank_columns         4

# Height left free above the region macros for the candidate output, and
# the strip between the west edge and the training macros for the ingress
set candidate_room       14.04
set ingress_width        14.04

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ============================================================================
# Taps and power
# ============================================================================

set tap_distance         25
set tap_master           TAPCELL_ASAP7_75t_L

set supply_pin_layers    {M8 M9}

# ============================================================================
# Placement and routing
# ============================================================================

set placement_density    0.70
set signal_layers        M2-M7
set clock_layers         M4-M7
set scan_chains          16

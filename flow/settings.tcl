# ============================================================================
# settings.tcl : floorplan and placement settings by stage
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Cells and macros over the core at the start, and die width over height
set utilization          0.63
set aspect_ratio         1.2

# Core outline fixed at the eight-lane RTL freeze: 668 rows, which give the
# frozen netlist 63.01% and the die 1.2 to 1. Empty to size the core from
# the netlist again.
set frozen_core          {217.296 180.360}

# Core inset from the die edge. A multiple of 2.16 um keeps the rows (0.27)
# and the M4 tracks at the macros' pins (0.048) in step.
set core_margin          2.16
set macro_grid_y         2.16
set macro_track_y        0.048

# Pitch of the two ways in each column of a bank. Empty puts the upper way
# on the macro grid, 43.2 um above the lower one.
set bank_way_pitch       {}

# Least channel in front of a macro pin edge, and between macros that takes
# standard cells. Narrower gaps are blocked.
set channel_width        14.0
set macro_halo_x         1.08
set macro_halo_y         0.54

# Least gap between the backs of two macros. The SRAMs' obstructions cover
# M1 to M4 whole, and wide metal needs 0.072 um to any other shape.
set macro_back_gap       0.072

# Metadata bank field on the east side, 4 banks across and 2 high
set bank_field_width     128.4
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

# M5 straps over the 64x28 SRAMs
set sampler_strap_width  0.120
set sampler_strap_pitch  0.72

# ============================================================================
# Placement and routing
# ============================================================================

set placement_density    0.70
set port_buffer_cell     BUFx4f_ASAP7_75t_L

# Inputs whose port buffers are moved to their pins after placement
set pinned_port_buffers  {}
set signal_layers        M2-M7
set clock_layers         M4-M7
set scan_chains          16

# ============================================================================
# Clock tree
# ============================================================================

# The root buffer stands this far inside the clk pin. Skew and slew aims are
# in ps at the slow corner, below the 60 ps limits, to leave room for the
# routed wires. Without a bound on the distance between tree buffers, the
# wire from the root to the first branch took 83 ps of slew.
set clock_root_cell       BUFx24_ASAP7_75t_L
set clock_root_offset     1.0
set clock_skew_aim        20
set clock_slew_aim        45
set clock_cluster_size    64
set clock_buffer_distance 100
set clock_ndr             half

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired at the slow corner, hold at the slow and fast corners.
# The SRAM inputs need 50 ps of hold, and their registers have most of a
# cycle of setup slack. The buffer cap counts cells, not area: the limit on
# the hold buffers' area is held by the cell check on the final layout.
set setup_margin         10
set hold_margin          8
set hold_buffer_percent  20

# Inputs whose hold is padded at the port buffer, with the pad cell, the
# most pads a port and the hold slack that the pads aim for. An empty
# margin takes hold_margin.
set port_hold_ports      {}
set port_hold_cell       BUFx2_ASAP7_75t_L
set port_hold_limit      8
set port_hold_margin     {}

# Pads added again on the global routes, ahead of that stage's repair
set port_hold_topup      0

# Registers whose D pins take no repair cell behind the tree. Their D nets
# are held from buffering while the repairs run, so that the hold delay of a
# path into them goes on its own branch.
set unbuffered_d_cells   {}

# With scan_en held at 0 in func behind the tree, as sign-off holds it, the
# flow's slack is sign-off's, and hold is repaired in the shift mode's own
# constraints and then in func's. Cells that the repairs name hold or
# port_hold are then exactly the listed hold buffers.
set scan_enable_held     0

# ============================================================================
# Routing
# ============================================================================

set route_overflow_limit 0

# ============================================================================
# Post-route repair
# ============================================================================

# Margins on the slack of the extracted routed wires, which came within
# 2.5 ps of sign-off's on the six-lane block. A database that meets them
# passes through the stage unchanged.
set eco_setup_margin     5
set eco_hold_margin      3

# ============================================================================
# Finish
# ============================================================================

# Each threshold flavour has its own fillers, and a gap takes those of its
# neighbours' flavour.
set filler_cells         {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}

# ============================================================================
# Release settings
# ============================================================================

# A release with an outline of its own names a file that sets its values
# over the ones above.
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

# ============================================================================
# settings_3_1.tcl : outline, floorplan and repair of release 3.1
# ============================================================================

# Release 3.1 is release 3.0 with the ready inputs at the last multiplexer.
# It keeps release 3.0's outline and floorplan, and times and repairs as
# sign-off times. The period comes from CLOCK_PERIOD, which make sets for
# the release.

# ============================================================================
# Floorplan
# ============================================================================

# Release 2.0's die of 209.952 x 174.960 um: 632 rows of 3,808 sites
set frozen_core          {205.632 170.640}
set utilization          0.71

# The two ways of each bank column two M4 tracks apart, as in release 2.0
set bank_way_pitch       42.096

# ============================================================================
# Placement
# ============================================================================

# The scan inputs' buffers stand at their pins. Placement left those of
# scan_in[8] and scan_in[9] beside their chains' first flops, 44 ps of wire
# from the pins, and the timing model gave them 2.3 to 4.5 ps apart from
# the flat block.
set pinned_port_buffers  {scan_in*}

# ============================================================================
# Timing repair
# ============================================================================

# The observation inputs share the ingress packet registers' D pins with
# the stat_ready select. Their hold delay goes at their port buffers, where
# 443 ps of setup budget is free. The routed estimates took 3 to 4 ps of
# hold from them in release 3.0 (run 022), so their pads aim 6 ps past the
# hold margin and are added to again on the global routes, ahead of that
# stage's repair.
set port_hold_ports      {obs_valid obs_data*}
set port_hold_margin     14
set port_hold_topup      1

# Hold repair put 12 buffers at the tail packets' D pins in run 026, on the
# pop's path too, where setup repair had sped up the select gates that the
# padded inputs share. Those D nets are held, and the delay goes on the
# observation inputs' own branch.
set unbuffered_d_cells   {u_ingress.head_packet* u_ingress.tail_packet*}

# The flow times func with scan_en at 0, as sign-off does, and repairs the
# hold of the scan paths in the shift mode's own constraints.
set scan_enable_held     1

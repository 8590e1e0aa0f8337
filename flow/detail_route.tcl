# ============================================================================
# detail_route.tcl : detailed routing and antenna check
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set reports $::env(STAGE_DIR)/reports

# ============================================================================
# Routing
# ============================================================================

detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose              1

run_hook detail_route

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules, so this check finds
# nothing to repair today. It stays, so that a kit with rules stops here.
set antennas [check_antennas -report_file $reports/antenna.rpt]

# ============================================================================
# Record
# ============================================================================

set violations [detailed_route_num_drvs]

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8d" "router violations" $violations]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
close $report

if {$violations > 0} {
  error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/antenna.rpt"
}

write_db $::env(STAGE_OUTPUT)

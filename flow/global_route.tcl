# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

# ============================================================================
# Routing
# ============================================================================

# The route is kept even with overflow, so that the congestion report shows
# where, and the stage fails at the end.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -global_routing
global_route -start_incremental
if {$scan_enable_held} {
  use_mode func
}

hold_d_nets 1

# The routed estimates take some hold slack from the padded inputs. Their
# pads are added to first, or repair puts the missing delay at the D pins
# that they share with late paths.
set port_pads {}
if {$port_hold_topup} {
  set port_margin $port_hold_margin
  if {$port_margin eq ""} {
    set port_margin $hold_margin
  }
  set port_pads [pad_port_hold $port_margin {estimate_parasitics -global_routing}]
}

set before_setup [instance_names]
repair_limits
repair_timing -setup -setup_margin $setup_margin
set setup_hold_cells [hold_named_since $before_setup]

set hold_buffers [repair_hold $::env(STAGE_DIR)/hold_buffers_routed.txt]
hold_d_nets 0
if {$scan_enable_held} {
  set hold_buffers [concat $port_pads $setup_hold_cells $hold_buffers]
  set list_file [open $::env(STAGE_DIR)/hold_buffers_routed.txt w]
  puts $list_file [join $hold_buffers \n]
  close $list_file
}

detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
check_placement -verbose

run_hook global_route

# ============================================================================
# Record
# ============================================================================

# Each marker of the congestion report is one gcell edge over capacity.
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr overflow
    }
  }
  close $congestion
}

estimate_parasitics -global_routing

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8d" "overflowed gcell edges" $overflow]
foreach corner $timing_corners {
  puts $report [format "%-28s %8.1f ps" "worst slack, $corner" [corner_slack $corner max]]
  puts $report [format "%-28s %8.1f ps" "worst hold slack, $corner" [corner_slack $corner min]]
}
puts $report [format "%-28s %8.1f ps" "total negative slack" [total_negative_slack -max]]
if {$scan_enable_held} {
  use_mode shift
  foreach corner $timing_corners {
    puts $report [format "%-28s %8.1f ps" "shift hold slack, $corner" [corner_slack $corner min]]
  }
  use_mode func
  puts $report [format "%-28s %8d" "port hold pads added" [llength $port_pads]]
}
puts $report [format "%-28s %8d" "hold buffers added" [llength $hold_buffers]]
close $report

if {$overflow > $route_overflow_limit} {
  error "global routing left $overflow overflowed gcell edges, see $reports/congestion.rpt"
}

write_db $::env(STAGE_OUTPUT)

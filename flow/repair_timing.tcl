# ============================================================================
# repair_timing.tcl : setup and hold repair behind the clock tree
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

estimate_parasitics -placement

# Where scan_en is held, the port budgets are taken again on these
# parasitics, as sign-off takes them on its own.
if {$scan_enable_held} {
  use_mode func
}

# ============================================================================
# Limits and setup
# ============================================================================

set before_setup [instance_names]
hold_d_nets 1
repair_limits
repair_timing -setup -setup_margin $setup_margin
set setup_hold_cells [hold_named_since $before_setup]

# ============================================================================
# Hold
# ============================================================================

# Inputs that share a register's D pin with a late path take their hold
# delay at the port buffer, where their own setup budget is wide. Hold
# repair would put it at the shared D pin, on the late path too.
set port_margin $port_hold_margin
if {$port_margin eq ""} {
  set port_margin $hold_margin
}
set port_pads [pad_port_hold $port_margin {estimate_parasitics -placement}]

# Both corners are loaded, so one repair covers hold at the slow and the fast
# corner. The port pads join the list of hold buffers.
set hold_buffers [repair_hold $::env(STAGE_DIR)/hold_buffers.txt]
hold_d_nets 0
if {$scan_enable_held} {
  set hold_buffers [concat $setup_hold_cells $port_pads $hold_buffers]
  set list_file [open $::env(STAGE_DIR)/hold_buffers.txt w]
  puts $list_file [join $hold_buffers \n]
  close $list_file
} elseif {[llength $port_pads]} {
  set hold_buffers [concat $port_pads $hold_buffers]
  set list_file [open $::env(STAGE_DIR)/hold_buffers.txt w]
  puts $list_file [join $hold_buffers \n]
  close $list_file
}

run_hook repair_timing

detailed_placement
check_placement -verbose

# ============================================================================
# Record
# ============================================================================

estimate_parasitics -placement

set buffer_area 0.0
foreach name $hold_buffers {
  set master [[$block findInst $name] getMaster]
  set buffer_area [expr {$buffer_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set report [open $::env(STAGE_REPORT) w]
foreach corner $timing_corners {
  puts $report [format "%-28s %8.1f ps" "worst slack, $corner" [corner_slack $corner max]]
  puts $report [format "%-28s %8.1f ps" "worst hold slack, $corner" [corner_slack $corner min]]
}
puts $report [format "%-28s %8.1f ps" "total negative slack" [total_negative_slack -max]]
if {[llength $port_hold_ports]} {
  puts $report [format "%-28s %8d" "port hold pads" [llength $port_pads]]
}
puts $report [format "%-28s %8d" "hold buffers" [llength $hold_buffers]]
puts $report [format "%-28s %8.2f %%" "hold buffer area share" [expr {100.0 * $buffer_area / $cell_area}]]
close $report

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# repair_timing.tcl : setup and hold repair behind the clock tree
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

estimate_parasitics -placement

# ============================================================================
# Limits and setup
# ============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Hold
# ============================================================================

# Both corners are loaded, so one repair covers hold at the slow and the fast
# corner.
set hold_buffers [repair_hold $::env(STAGE_DIR)/hold_buffers.txt]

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
puts $report [format "%-28s %8d" "hold buffers" [llength $hold_buffers]]
puts $report [format "%-28s %8.2f %%" "hold buffer area share" [expr {100.0 * $buffer_area / $cell_area}]]
close $report

write_db $::env(STAGE_OUTPUT)

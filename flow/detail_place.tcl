# ============================================================================
# detail_place.tcl : legal placement and the placed views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Placed views
# ============================================================================

write_def     $::env(STAGE_DIR)/placed.def
write_verilog $::env(STAGE_DIR)/placed.v

# ============================================================================
# Record
# ============================================================================

estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells     0
set vt_count  [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

# Density of the west side, west of the bank field, which holds the lanes,
# training, sampler and the ports' logic.
set field_x0 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set field_x0 [expr {min($field_x0, [[$inst getBBox] xMin])}]
  }
}
set west_free [expr {[um [expr {$field_x0 - [$core xMin]}]] * [um [$core dy]]}]
set west_cells 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $field_x0} continue
  set area [expr {[um [$box dx]] * [um [$box dy]]}]
  if {[[$inst getMaster] isBlock]} {
    set west_free [expr {$west_free - $area}]
  } else {
    set west_cells [expr {$west_cells + $area}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] <= $field_x0} {
    set west_free [expr {$west_free - [um [$box dx]] * [um [$box dy]]}]
  }
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8d" "placed cells" $cells]
puts $report [format "%-24s %8.2f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-24s %8.1f %%" "west side density" [expr {100.0 * $west_cells / $west_free}]]
puts $report [format "%-24s %8.1f %%" "SLVT share of cells" [expr {100.0 * [dict get $vt_count SL] / $cells}]]
puts $report [format "%-24s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-24s %8.1f ps" "total negative slack" [total_negative_slack -max]]
close $report

report_checks -path_delay max -group_path_count 10 -format end > $::env(STAGE_DIR)/reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(STAGE_DIR)/reports/placed_paths.rpt

run_hook detail_place

write_db $::env(STAGE_OUTPUT)

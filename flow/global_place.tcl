# ============================================================================
# global_place.tcl : first global placement, ahead of scan stitching
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Wire length only. This placement gives the flops their places for the
# scan order, and the timing-driven placement starts from it.
global_placement -density $placement_density

run_hook global_place

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8d" "placed instances" $placed]
close $report

write_db $::env(STAGE_OUTPUT)

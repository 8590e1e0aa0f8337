# ============================================================================
# finish.tcl : filler cells, final views and extracted timing
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dir   $::env(STAGE_DIR)

# ============================================================================
# Filler
# ============================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose

run_hook finish

# ============================================================================
# Final views
# ============================================================================

# Written before extraction, which drops the router's patches.
write_def     $dir/final.def
write_verilog $dir/final.v
write_sdc     $dir/final.sdc

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
write_spef $dir/final.spef
if {$scan_enable_held} {
  use_mode func
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $dir/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $dir/reports/final_hold.rpt

# ============================================================================
# Record
# ============================================================================

set core [$block getCoreArea]
set cell_area 0.0
set fillers   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fillers
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8d" "filler cells" $fillers]
puts $report [format "%-28s %8.2f %%" "utilization" [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]]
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
}
close $report

write_db $::env(STAGE_OUTPUT)

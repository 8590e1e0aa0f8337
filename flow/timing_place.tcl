# ============================================================================
# timing_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The flops keep roughly the places that ordered the scan chains.
global_placement -timing_driven -skip_initial_place -density $placement_density

run_hook timing_place

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-24s %8.1f ps" "total negative slack" [total_negative_slack -max]]
close $report

write_db $::env(STAGE_OUTPUT)

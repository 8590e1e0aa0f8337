# ============================================================================
# repair_design.tcl : port buffers and slew, load and fan-out repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# Every port that switches gets its own buffer. scan_en is under case
# analysis in func, so its fan-out tree is built by the repair that follows.
buffer_ports -inputs -outputs
repair_design -case_ports

run_hook repair_design

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-24s %8.1f ps" "total negative slack" [total_negative_slack -max]]
puts $report [format "%-24s %8d" "slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-24s %8d" "load violations" [sta::max_capacitance_violation_count]]
puts $report [format "%-24s %8d" "fan-out violations" [sta::max_fanout_violation_count]]
close $report

write_db $::env(STAGE_OUTPUT)

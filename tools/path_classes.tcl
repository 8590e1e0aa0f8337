# ============================================================================
# path_classes.tcl : failing paths of a routed database at one corner
# ============================================================================

# The database is timed with its extracted parasitics at the period that
# CLOCK_PERIOD gives, one corner a session, in the func mode as sign-off
# times it (scan_en held at 0). The slow corner lists every late path under
# the margin, by register, with its split into logic, buffers and wire.

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set timing_corners $::env(CHECK_CORNER)
source [file join [file dirname [info script]] .. flow load.tcl]
set_case_analysis 0 [get_ports scan_en]

read_spef $::env(CHECK_SPEF)

set out $::env(CHECK_OUT)
set period [get_property [get_clocks clk] period]
set report [open $out.summary w]
puts $report [format "corner %s period %.1f ps" $timing_corners $period]
puts $report [format "setup %.1f ps" [worst_slack -max]]
puts $report [format "hold %.1f ps" [worst_slack -min]]
puts $report [format "setup_tns %.1f ps" [total_negative_slack -max]]
close $report

report_failing_paths -format tsv -slack_max $::env(CHECK_MARGIN) -file $out.tsv
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $out.hold
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out.setup

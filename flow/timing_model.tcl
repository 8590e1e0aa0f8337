# ============================================================================
# timing_model.tcl : Liberty timing model of the routed block at one corner
# ============================================================================

# One corner is loaded in each session. With several loaded, a timer can
# give every model the slow corner's clock-to-output.
set ::clock_tree_built 1
set timing_corners $::env(VIEW_CORNER)
if {[llength $timing_corners] != 1} {
  error "timing_model: one corner per session, not $timing_corners"
}

# ============================================================================
# Constraints
# ============================================================================

# The model is written from a copy of the constraints without the clock
# port's driving cell, which a timer can count into every arc. The copy must
# lose exactly that one line.
set sdc_file [open $::env(SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file

set removed [regsub -all -line {^\s*set_driving_cell\s[^\n]*\[get_ports clk\]\s*$} $sdc_text {} sdc_text]
if {$removed != 1} {
  error "timing_model: $removed driving cell lines on the clk port in $::env(SDC_FILE), 1 expected"
}

set model_sdc $::env(VIEW_WORK)/model_$timing_corners.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
set ::env(SDC_FILE) $model_sdc

source [file join [file dirname [info script]] load.tcl]

if {[llength [sta::scenes]] != 1} {
  error "timing_model: [llength [sta::scenes]] scenes loaded, 1 expected"
}

# ============================================================================
# Model
# ============================================================================

# scan_en is left free, as the flow leaves it behind the tree unless the
# release holds it, so the model keeps the arcs of the shift paths beside
# those of the func mode. The SDC's
# derates stay in the model's setup and hold checks, and its clock-to-output
# arcs are written underated, for the slice's own derates to scale.
unset_case_analysis [get_ports scan_en]
read_spef $::env(VIEW_SPEF)

set design [[ord::get_db_block] getName]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(STAGE_OUTPUT)

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %8s" "corner" $timing_corners]
puts $report [format "%-28s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-28s %8.1f ps" "worst hold slack" [worst_slack -min]]
close $report

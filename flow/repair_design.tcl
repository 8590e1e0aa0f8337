# ============================================================================
# repair_design.tcl : port buffers and slew, load and fan-out repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# Every port that switches gets its own buffer. scan_en is under case
# analysis in func, which the port buffering skips, so it gets its buffer by
# hand, and its fan-out tree is built by the repair that follows.
buffer_ports -inputs -outputs
set scan_en_pin [lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0]
set scan_en_box [$scan_en_pin getBBox]
insert_buffer -net scan_en -buffer_cell $port_buffer_cell \
  -location [list [um [$scan_en_box xMin]] [expr {[um [$scan_en_box yMax]] + $core_margin}]] \
  -buffer_name scan_en_port -net_name scan_en_buffered
repair_design -case_ports

# Later timing repair may otherwise swap a port buffer for a rebuffer and
# then remove it, which leaves the port on logic. Each port's one buffer is
# kept, and a port without one stops the stage. Unread inputs have none.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {![llength $cells]} continue
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "port [$bterm getName] has no buffer of its own"
  }
  set_dont_touch [lindex $cells 0]
  incr port_buffers
}

# The buffers of the named inputs are moved to their pins, for detailed
# placement to legalize. A port that drives a long wire to its first cell
# is modelled 2 to 5 ps apart from the flat block by the timing model
# writer.
set core [$block getCoreArea]
foreach port [get_ports -quiet $pinned_port_buffers] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net   [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

run_hook repair_design

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-24s %8.1f ps" "worst slack" [worst_slack -max]]
puts $report [format "%-24s %8.1f ps" "total negative slack" [total_negative_slack -max]]
puts $report [format "%-24s %8d" "slew violations" [sta::max_slew_violation_count]]
puts $report [format "%-24s %8d" "load violations" [sta::max_capacitance_violation_count]]
puts $report [format "%-24s %8d" "fan-out violations" [sta::max_fanout_violation_count]]
puts $report [format "%-24s %8d" "port buffers kept" $port_buffers]
close $report

write_db $::env(STAGE_OUTPUT)

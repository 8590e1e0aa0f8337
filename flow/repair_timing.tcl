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

# Inputs that share a register's D pin with a late path take their hold
# delay at the port buffer, where their own setup budget is wide. Hold
# repair would put it at the shared D pin, on the late path too. The port
# buffers are kept as they are, so each pad goes in front of their loads.
# The unread bits of obs_data have no buffer and take none.
set port_pads {}
foreach port [get_ports -quiet $port_hold_ports] {
  set port_buffer [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
  if {$port_buffer eq ""} continue
  set buffer_inst [get_property $port_buffer instance]
  set buffer_out  [get_pins -of_objects $buffer_inst -filter "direction == output"]
  set buffer_net  [get_full_name [get_nets -of_objects $buffer_out]]
  set buffer_box  [[$block findInst [get_full_name $buffer_inst]] getBBox]
  set count 0
  while {[get_property $buffer_out slack_min] < $hold_margin && $count < $port_hold_limit} {
    set loads [get_pins -of_objects [get_nets $buffer_net] -filter "direction == input"]
    set pad [insert_buffer -load_pins $loads -buffer_cell $port_hold_cell \
      -location [list [um [$buffer_box xMin]] [um [$buffer_box yMin]]] \
      -buffer_name port_hold -net_name port_hold]
    lappend port_pads [$pad getName]
    incr count
    estimate_parasitics -placement
  }
}
if {[llength $port_pads]} {
  foreach name $port_pads {
    set_dont_touch [get_cells $name]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Both corners are loaded, so one repair covers hold at the slow and the fast
# corner. The port pads join the list of hold buffers.
set hold_buffers [repair_hold $::env(STAGE_DIR)/hold_buffers.txt]
if {[llength $port_pads]} {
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

# ============================================================================
# pin_place.tcl : port pins by interface and edge
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set middle  [expr {$die_height / 2.0}]

# West end of the bank field, which bounds the candidate pins
set field_x0 $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set field_x0 [expr {min($field_x0, [um [[$inst getBBox] xMin]])}]
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ============================================================================
# Clock and reset
# ============================================================================

# The clock enters at the southwest corner, below every other west pin.
set clock_y [expr {$core_y0 + 0.5}]
place_pin -pin_name clk   -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
set reset_x [expr {$core_x0 + 0.5}]
place_pin -pin_name rst_n -layer $pin_layer_vertical   -location [list $reset_x 0] -force_to_die_boundary

# ============================================================================
# Interfaces
# ============================================================================

set low  [expr {$clock_y + 2.0}]
set high [expr {$die_height - $core_y0}]

set_io_pin_constraint -region left:$low-$middle \
  -pin_names [concat [ports obs_valid] [ports obs_ready] [ports obs_data*]]
set_io_pin_constraint -region left:$middle-$high \
  -pin_names [concat [ports stat_valid] [ports stat_ready] [ports stat_data*]]
set_io_pin_constraint -region top:$core_x0-$field_x0 \
  -pin_names [concat [ports cand_valid*] [ports cand_ready*] [ports cand_data*]]
set_io_pin_constraint -region bottom:[expr {$reset_x + 2.0}]-[expr {$die_width / 3.0}] \
  -pin_names [concat [ports scan_en] [ports scan_in*] [ports scan_out*]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

run_hook pin_place

# ============================================================================
# Record
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
foreach group {clk rst_n obs_* stat_* cand_* scan_*} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9; set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $group [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x0 [expr {min($x0, [um [$box xMin]])}]
      set y0 [expr {min($y0, [um [$box yMin]])}]
      set x1 [expr {max($x1, [um [$box xMax]])}]
      set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    incr count
  }
  puts $report [format "%-8s %4d pins  x %8.2f to %8.2f  y %8.2f to %8.2f" $group $count $x0 $x1 $y0 $y1]
}
close $report

write_db $::env(STAGE_OUTPUT)

# ============================================================================
# macro_place.tcl : SRAM placement by data flow, channel keep-outs
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# ============================================================================
# Procedures
# ============================================================================

# Macros of one master whose names match a pattern, keyed by the indexes that
# the pattern captures. Levels may be joined by a dot or a slash, and the
# database keeps the escapes of the netlist's brackets.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name    [string map {\\ {}} [$inst getName]]
    set indexes [lrange [regexp -inline -- $pattern $name] 1 end]
    if {[llength $indexes]} {
      dict set found $indexes $inst
    }
  }
  if {![dict size $found]} {
    error "no $master matches $pattern"
  }
  return $found
}

proc snap_x {x} {
  expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}
}

proc snap_x_up {x} {
  expr {$::core_x0 + ceil(($x - $::core_x0) / $::site_width - 1e-9) * $::site_width}
}

proc snap_y_down {y} {
  expr {$::core_y0 + floor(($y - $::core_y0) / $::macro_grid_y + 1e-9) * $::macro_grid_y}
}

proc snap_y_up {y} {
  expr {$::core_y0 + ceil(($y - $::core_y0) / $::macro_grid_y - 1e-9) * $::macro_grid_y}
}

# Places a macro with its lower left corner at x, y. R0 keeps the pins on the
# west edge and MY turns them to the east edge.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# A 2 x 2 group around one vertical channel: the west column is MY and the
# east column R0, so all four pin edges face the channel. The upper row
# stands on the macro grid, or a given pitch above the lower one.
proc place_quad {insts x y channel {pitch {}}} {
  lassign [macro_size [lindex $insts 0]] width height
  set x_east  [snap_x_up [expr {$x + $width + $channel}]]
  set y_upper [expr {$pitch eq "" ? [snap_y_up [expr {$y + $height}]] : $y + $pitch}]
  put_macro [lindex $insts 0] $x       $y       MY
  put_macro [lindex $insts 1] $x       $y_upper MY
  put_macro [lindex $insts 2] $x_east  $y       R0
  put_macro [lindex $insts 3] $x_east  $y_upper R0
  expr {$x_east + $width}
}

# ============================================================================
# Metadata banks
# ============================================================================

# Banks 0 to 3 form the south row and 4 to 7 the north row, each bank a
# 2 x 2 group of its ways around the channel that holds its logic.
set ways [find_macros fakeram7_256x34 {^gen_bank\[(\d+)\][./]u_bank[./]gen_way\[(\d+)\][./]u_sram[./]u_macro$}]
lassign [macro_size [dict get $ways {0 0}]] way_width way_height

# Each bank takes a quarter of the field, less two sites for the snapping of
# its east column and of the next bank to the site grid, and less the gap
# between the backs of neighbouring banks.
set bank_pitch    [expr {$bank_field_width / $bank_columns}]
set bank_channel  [expr {$bank_pitch - 2.0 * $way_width - 2.0 * $site_width - $macro_back_gap}]
set field_x0      [snap_x [expr {$core_x1 - $bank_field_width}]]

set way_pitch [expr {$bank_way_pitch eq "" ? [snap_y_up [expr {$core_y0 + $way_height}]] - $core_y0 : $bank_way_pitch}]
set bank_y(0) $core_y0
set bank_y(1) [snap_y_down [expr {$core_y1 - $way_height - $way_pitch}]]

for {set row 0} {$row < 2} {incr row} {
  set x $field_x0
  for {set column 0} {$column < $bank_columns} {incr column} {
    set bank  [expr {$row * $bank_columns + $column}]
    set insts [lmap way {0 1 2 3} {dict get $ways [list $bank $way]}]
    set end   [place_quad $insts $x $bank_y($row) $bank_channel $bank_way_pitch]
    set x     [snap_x_up [expr {$end + $macro_back_gap}]]
  }
  if {$end > $core_x1 + 1e-6} {
    error [format "the bank field ends at %.3f um, past the core at %.3f um" $end $core_x1]
  }
}

# ============================================================================
# Training table and usefulness sampler
# ============================================================================

# Training sits in the south of the west side, behind a strip kept for the
# ingress logic at the observation pins where the side is wide enough, and
# the sampler stands north of it across a channel.
set tables [find_macros fakeram7_128x64 {^u_training[./]gen_table\[(\d+)\][./]u_sram[./]u_macro$}]
lassign [macro_size [dict get $tables 0]] table_width table_height
set training_width [expr {2.0 * $table_width + $channel_width + $site_width}]
if {$core_x0 + $ingress_width + $training_width <= $field_x0} {
  set training_x [snap_x_up [expr {$core_x0 + $ingress_width}]]
} else {
  set training_x $core_x0
}
set training_x1 [place_quad [lmap t {0 1 2 3} {dict get $tables $t}] $training_x $core_y0 $channel_width]
set training_y1 [expr {[snap_y_up [expr {$core_y0 + $table_height}]] + $table_height}]

set samplers [find_macros fakeram7_64x28 {^u_sampler[./]gen_bank\[(\d+)\][./]u_sram[./]u_macro$}]
lassign [macro_size [dict get $samplers 0]] sampler_width sampler_height
set sampler_x   [snap_x [expr {($training_x + $training_x1) / 2.0 - $sampler_width - $channel_width / 2.0}]]
set sampler_y   [snap_y_up [expr {$training_y1 + $channel_width}]]
place_quad [lmap k {0 1 2 3} {dict get $samplers $k}] $sampler_x $sampler_y $channel_width
set sampler_y1  [expr {[snap_y_up [expr {$sampler_y + $sampler_height}]] + $sampler_height}]

# ============================================================================
# Lane region copies
# ============================================================================

# The lanes' copies stand in pairs around lane channels, as many pairs to a
# row as the west side takes. The pairs are packed against the west edge, so
# that the lane logic lies toward the bank field, and the rows hang from the
# room kept for the candidate output under the north edge.
set regions [find_macros fakeram7_256x32 {^gen_lane\[(\d+)\][./]u_lane[./]u_region[./]u_macro$}]
lassign [macro_size [dict get $regions 0]] region_width region_height

set pair_width    [expr {2.0 * $region_width + $channel_width + $macro_back_gap + 2.0 * $site_width}]
set pairs_per_row [expr {max(1, int(($field_x0 - $core_x0) / $pair_width))}]
set row_step      [expr {[snap_y_up [expr {$core_y0 + $region_height}]] - $core_y0}]
set top_row_y     [snap_y_down [expr {$core_y1 - $candidate_room - $region_height}]]

set lanes [lsort -integer [dict keys $regions]]
set x $core_x0
foreach lane $lanes {
  set pair [expr {$lane / 2}]
  set y    [expr {$top_row_y - ($pair / $pairs_per_row) * $row_step}]
  if {$lane % 2 == 0} {
    if {$pair % $pairs_per_row == 0} {
      set x $core_x0
    }
    put_macro [dict get $regions $lane] $x $y MY
    set x [snap_x_up [expr {$x + $region_width + $channel_width}]]
  } else {
    put_macro [dict get $regions $lane] $x $y R0
    set x [snap_x_up [expr {$x + $region_width + $macro_back_gap}]]
  }
}
set region_rows  [expr {([llength $lanes] + 1) / 2 / $pairs_per_row + (([llength $lanes] + 1) / 2 % $pairs_per_row ? 1 : 0)}]
set lowest_row_y [expr {$top_row_y - ($region_rows - 1) * $row_step}]
if {$lowest_row_y < $sampler_y1} {
  error [format "the region rows reach down to %.2f um, into the sampler, which ends at %.2f um" \
    $lowest_row_y $sampler_y1]
}

# ============================================================================
# Keep-outs
# ============================================================================

# Every gap narrower than a channel, between two macros or between a macro
# and the core edge, gets a hard placement blockage over the stretch where
# the two face each other with nothing between them.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Every arrangement above depends on the core's size, so overlaps and
# macros past the core are caught here rather than in legalization.
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    error [format "a macro at %.3f %.3f lies outside the core" $x0 $y0]
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$box ne $other && $x0 < $ox1 - 1e-6 && $ox0 < $x1 - 1e-6 && $y0 < $oy1 - 1e-6 && $oy0 < $y1 - 1e-6} {
      error [format "the macros at %.3f %.3f and %.3f %.3f overlap" $x0 $y0 $ox0 $oy0]
    }
  }
}

proc clear_between {boxes region} {
  lassign $region rx0 ry0 rx1 ry1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $rx1 - 1e-6 && $x1 > $rx0 + 1e-6 && $y0 < $ry1 - 1e-6 && $y1 > $ry0 + 1e-6} {
      return 0
    }
  }
  return 1
}

proc narrow {low high} {
  expr {$high - $low > 1e-6 && $high - $low < $::channel_width}
}

set blocked {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1

  # toward another macro, east and north
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    set low  [expr {max($y0, $oy0)}]
    set high [expr {min($y1, $oy1)}]
    if {$high > $low && [narrow $x1 $ox0]} {
      lappend blocked [list $x1 $low $ox0 $high]
    }
    set low  [expr {max($x0, $ox0)}]
    set high [expr {min($x1, $ox1)}]
    if {$high > $low && [narrow $y1 $oy0]} {
      lappend blocked [list $low $y1 $high $oy0]
    }
  }

  # toward the core edge
  if {[narrow $core_x0 $x0]} { lappend blocked [list $core_x0 $y0 $x0 $y1] }
  if {[narrow $x1 $core_x1]} { lappend blocked [list $x1 $y0 $core_x1 $y1] }
  if {[narrow $core_y0 $y0]} { lappend blocked [list $x0 $core_y0 $x1 $y0] }
  if {[narrow $y1 $core_y1]} { lappend blocked [list $x0 $y1 $x1 $core_y1] }
}

set keep_outs {}
foreach region [lsort -unique $blocked] {
  if {[clear_between $boxes $region]} {
    create_blockage -region $region
    lappend keep_outs $region
  }
}

run_hook macro_place

# ============================================================================
# Record
# ============================================================================

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-40s %-16s %-4s %9s %9s" instance master orient x y]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-4s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
puts $report [format "%-40s %.2f um" "bank channel" $bank_channel]
puts $report [format "%-40s %d rows of %d" "region pairs" $region_rows $pairs_per_row]
puts $report [format "%-40s %.2f um" "crossbar channel" \
  [expr {$bank_y(1) - $core_y0 - $way_pitch - $way_height}]]
puts $report [format "%-40s %d" "keep-out blockages" [llength $keep_outs]]
close $report

write_db $::env(STAGE_OUTPUT)

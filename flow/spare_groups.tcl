# ============================================================================
# spare_groups.tcl : spare groups and revision tie pairs on the placement
# ============================================================================

# Release 2.0 stage, between the legal placement and the clock tree. The
# groups of the release 1.2 spare plan are planned on this stage's input
# and placed with the design: each group's cells on free sites in three
# rows about its planned point, fixed there, with the other cells moved
# out of their way. Every input of a group is tied to the group's tie-low
# cell, no output is connected, and every spare cell, tie cell and tie net
# is kept from repair by dont_touch. The REVISION tie cells of each bit are
# put side by side, so that a later revision can move the bit in metal.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_common.tcl]

set block   [ord::get_db_block]
set dir     $::env(STAGE_DIR)
set reports $dir/reports

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ============================================================================
# Plan
# ============================================================================

# The plan keeps 2 um of each distance bound for a cell's place in its
# group and for the moves of the registers after this stage, since the
# check takes the bounds to the nearest cell of each kind.
set plan_margin 2.0
set plan_file   $dir/spare_plan.txt

write_def $dir/spare_input.def
exec python3 [file join [file dirname [info script]] spare_plan.py] --placed --margin=$plan_margin \
  $dir/spare_input.def $plan_file $reports/spare_plan.rpt {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
  >@ stdout 2>@ stderr

# ============================================================================
# Free sites
# ============================================================================

# Row pieces by height, and the spans that a fixed cell or a placed spare
# takes in each row. Other cells are moved by the legalizer afterwards.
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $row_pieces]]

set taken {}
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  take [$box yMin] [$box xMin] [$box xMax]
}

# The row piece that holds a span, or an empty list.
proc piece_for {y x0 x1} {
  if {![dict exists $::row_pieces $y]} {
    return {}
  }
  foreach piece [dict get $::row_pieces $y] {
    lassign $piece low high orient
    if {$x0 >= $low && $x1 <= $high} {
      return $piece
    }
  }
  return {}
}

proc span_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# Places a row of cells side by side, starting as near x as the row and
# the taken spans allow, within reach. Returns the start, or an empty list.
proc place_span {insts x y reach} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set start [expr {$x - $width / 2}]
  set best {}
  for {set step 0} {$step <= $reach} {incr step $::site_width} {
    foreach from [list [expr {$start - $step}] [expr {$start + $step}]] {
      set piece [piece_for $y $from [expr {$from + $width}]]
      if {![llength $piece]} continue
      set low [lindex $piece 0]
      set from [expr {$low + (($from - $low) / $::site_width) * $::site_width}]
      if {![llength [piece_for $y $from [expr {$from + $width}]]]} continue
      if {[span_free $y $from [expr {$from + $width}]]} {
        set best [list $from [lindex $piece 2]]
        break
      }
    }
    if {[llength $best]} break
  }
  if {![llength $best]} {
    return {}
  }
  lassign $best from orient
  set at $from
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    incr at [[$inst getMaster] getWidth]
  }
  take $y $from $at
  return $from
}

# The row levels nearest a height, nearest first.
proc rows_near {y} {
  lsort -integer -index 1 [lmap level $::row_levels {list $level [expr {abs($level - $y)}]}]
}

# ============================================================================
# Spare groups
# ============================================================================

lassign [read_spare_plan $plan_file] groups plan_cells
set group_cells {}
dict for {group cells} $plan_cells {
  dict set group_cells $group {}
  foreach cell $cells {
    lassign $cell name master_name
    odb::dbInst_create $block [master_of $master_name] $name
    dict lappend group_cells $group $name
  }
}

# The cells of a group go into three rows about its point, widest first,
# each into the row with the least width so far, and the three rows are
# the nearest three levels that take them within 3 um.
set reach [dbu 3.0]
dict for {group names} $group_cells {
  lassign [dict get $groups $group] x y
  set rows {{} {} {}}
  set widths {0 0 0}
  set sorted [lsort -command {apply {{a b} {
    expr {[[[$::block findInst $b] getMaster] getWidth] - [[[$::block findInst $a] getMaster] getWidth]}
  }}} $names]
  foreach name $sorted {
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    set inst [$block findInst $name]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    lset widths $row [expr {[lindex $widths $row] + [[$inst getMaster] getWidth]}]
  }
  set done 0
  foreach level [rows_near [dbu $y]] {
    set level [lindex $level 0]
    if {[place_span [lindex $rows $done] [dbu $x] $level $reach] ne ""} {
      incr done
      if {$done == 3} break
    }
  }
  if {$done < 3} {
    error "group $group: no free sites for its cells near $x $y"
  }
}

# ============================================================================
# Revision tie pairs
# ============================================================================

# Synthesis keeps both tie cells of each REVISION bit. The connected one
# stands near the read mux, and the pair goes side by side at the nearest
# free span, the connected one to the west.
set revision_prefix {u_config.u_revision.g_bit}
set revision_bits   4
set pairs {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set connected {}
  set open {}
  foreach kind {u_high u_low} {
    set inst [$block findInst [format {%s\[%d\].%s} $revision_prefix $bit $kind]]
    if {$inst eq "NULL"} {
      error "REVISION bit $bit has no $kind tie cell"
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$loads > 0} {
      lappend connected $inst
    } else {
      lappend open $inst
    }
  }
  if {[llength $connected] != 1 || [llength $open] != 1} {
    error "REVISION bit $bit: [llength $connected] tie cells connected, not 1"
  }
  set box [[lindex $connected 0] getBBox]
  set done 0
  foreach level [rows_near [$box yMin]] {
    if {[place_span [concat $connected $open] [$box xMin] [lindex $level 0] [dbu 5.0]] ne ""} {
      set done 1
      break
    }
  }
  if {!$done} {
    error "REVISION bit $bit: no free span for the tie pair"
  }
  lappend pairs [list $bit [[lindex $connected 0] getName] [[lindex $open 0] getName]]
}

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Tie-off and dont_touch
# ============================================================================

set tied [tie_spare_groups $group_cells]
foreach pair $pairs {
  foreach name [lrange $pair 1 2] {
    [$block findInst $name] setDoNotTouch 1
  }
}

# ============================================================================
# Placed views
# ============================================================================

write_def     $dir/placed.def
write_verilog $dir/placed.v

# ============================================================================
# Record
# ============================================================================

# A cell's distance from its group's planned point is taken from its
# centre, Manhattan.
set change_file [open $reports/spare_cells.rpt w]
puts $change_file [format "%-10s %-8s %9s %9s %7s %6s %9s" group class x y farthest cells "area um2"]
set worst_cell  0.0
set total_area  0.0
set total_cells 0
dict for {group names} $group_cells {
  lassign [dict get $groups $group] plan_x plan_y kind
  set farthest 0.0
  set area 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set farthest [expr {max($farthest, abs($cx - $plan_x) + abs($cy - $plan_y))}]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  set worst_cell  [expr {max($worst_cell, $farthest)}]
  set total_area  [expr {$total_area + $area}]
  incr total_cells [llength $names]
  puts $change_file [format "%-10s %-8s %9.3f %9.3f %7.2f %6d %9.3f" $group $kind $plan_x $plan_y $farthest [llength $names] $area]
}
puts $change_file ""
report_tie_pairs $pairs $change_file
close $change_file

estimate_parasitics -placement
set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-32s %10d" "spare groups" [dict size $groups]]
puts $report [format "%-32s %10d" "spare cells, tie cells included" $total_cells]
puts $report [format "%-32s %10.3f um2" "spare cell area" $total_area]
puts $report [format "%-32s %10d" "spare inputs tied" $tied]
puts $report [format "%-32s %10.2f um" "worst cell from planned point" $worst_cell]
puts $report [format "%-32s %10d" "revision tie pairs" [llength $pairs]]
puts $report [format "%-32s %10.1f ps" "worst slack" [worst_slack -max]]
close $report

write_db $::env(STAGE_OUTPUT)

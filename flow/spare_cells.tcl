# ============================================================================
# spare_cells.tcl : spare groups and revision tie pairs on the routed database
# ============================================================================

# Release 1.2 stage. The cone patch before it has put in one tie cell of
# each REVISION bit, the one that the read mux reads. This stage puts the
# other cell of each pair beside it, with its output open, and places the
# spare groups of the plan that flow/spare_plan.py made from the start's
# final DEF. Every input of a group is tied to the group's tie-low cell,
# no output is connected, and every spare cell, tie cell and tie net is
# kept from repair by dont_touch. Only the new cells move; the tie nets are
# routed incrementally.
set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_common.tcl]

set block   [ord::get_db_block]
set dir     $::env(STAGE_DIR)
set reports $dir/reports

set plan_file $dir/spare_plan.txt

# The revision wrapper's cells, one pair a bit, by the names that synthesis
# gives them.
set revision_prefix {u_config.u_revision.g_bit}
set revision_bits   4
set tie_masters     [dict create u_high TIEHIx1_ASAP7_75t_L u_low TIELOx1_ASAP7_75t_L]

foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ============================================================================
# Revision tie pairs
# ============================================================================

# The connected cell of each pair came from the cone patch, which placed it
# among the read mux gates that it feeds. Both cells of the pair go to the
# nearest place in a row, within 5 um, where the two fit side by side, the
# connected one to the west, with a free site on either side, and stay
# there while the spare groups are placed. The connected cell's net is routed again.
set site_width 0.054
set row_height 0.27
set core [$block getCoreArea]

proc row_at {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  return NULL
}

# Cells already in the rows near a place, as intervals by row.
proc occupied {x y reach skip} {
  set taken {}
  set low_x [expr {$x - [dbu $reach] - [dbu 2.0]}]
  set high_x [expr {$x + [dbu $reach] + [dbu 2.0]}]
  set low_y [expr {$y - [dbu $reach]}]
  set high_y [expr {$y + [dbu $reach]}]
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || [$inst getName] eq $skip} continue
    set box [$inst getBBox]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] <= $low_y || [$box yMin] >= $high_y} continue
    for {set row_y [$box yMin]} {$row_y < [$box yMax]} {incr row_y [dbu $::row_height]} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] <= $low_y || [$box yMin] >= $high_y} continue
    for {set row_y [expr {$low_y - ($low_y - [$::core yMin]) % [dbu $::row_height]}]} {$row_y < $high_y} {incr row_y [dbu $::row_height]} {
      if {$row_y + [dbu $::row_height] > [$box yMin] && $row_y < [$box yMax]} {
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

proc fits {taken row_y from to} {
  if {![dict exists $taken $row_y]} {
    return 1
  }
  foreach span [dict get $taken $row_y] {
    if {[lindex $span 0] < $to && [lindex $span 1] > $from} {
      return 0
    }
  }
  return 1
}

set added {}
set pairs {}
set pair_nets {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set present {}
  set missing {}
  dict for {kind master_name} $tie_masters {
    set name [format {%s\[%d\].%s} $revision_prefix $bit $kind]
    if {[$block findInst $name] eq "NULL"} {
      lappend missing $name $master_name
    } else {
      lappend present $name
    }
  }
  if {[llength $present] != 1 || [llength $missing] != 2} {
    error "REVISION bit $bit: expected one tie cell from the cone patch, found [llength $present]"
  }
  set connected [$block findInst [lindex $present 0]]
  set loads 0
  foreach iterm [$connected getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      lappend pair_nets [[$iterm getNet] getName]
    }
  }
  if {$loads == 0} {
    error "REVISION bit $bit: [lindex $present 0] drives nothing"
  }
  lassign $missing name master_name
  set open [odb::dbInst_create $block [master_of $master_name] $name]

  # The nearest place for the pair, by rows and sites.
  lassign [$connected getLocation] x y
  set width [expr {[[$connected getMaster] getWidth] + [[$open getMaster] getWidth]}]
  set reach 5.0
  set taken [occupied $x $y $reach [$connected getName]]
  set best {}
  set rows_reach [expr {int($reach / $row_height) * [dbu $row_height]}]
  for {set dy [expr {-$rows_reach}]} {$dy <= $rows_reach} {incr dy [dbu $row_height]} {
    set row_y [expr {$y + $dy}]
    set row [row_at $row_y]
    if {$row eq "NULL"} continue
    set row_box [$row getBBox]
    for {set dx [expr {-[dbu $reach]}]} {$dx <= [dbu $reach]} {incr dx [dbu $site_width]} {
      set from [expr {$x + $dx}]
      set from [expr {$from - ($from - [$row_box xMin]) % [dbu $site_width]}]
      if {$from < [$row_box xMin] || $from + $width > [$row_box xMax]} continue
      set cost [expr {abs($from - $x) + abs($dy)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      if {[fits $taken $row_y [expr {$from - [dbu $site_width]}] [expr {$from + $width + [dbu $site_width]}]]} {
        set best [list $cost $from $row_y [$row getOrient]]
      }
    }
  }
  if {$best eq ""} {
    error "REVISION bit $bit: no place within $reach um for the tie pair"
  }
  lassign $best cost from row_y orient
  $connected setPlacementStatus PLACED
  $connected setOrient $orient
  $connected setLocation $from $row_y
  $open setOrient $orient
  $open setLocation [expr {$from + [[$connected getMaster] getWidth]}] $row_y
  $connected setPlacementStatus LOCKED
  $open setPlacementStatus LOCKED
  lappend pairs [list $bit [lindex $present 0] $name]
}

# ============================================================================
# Spare groups
# ============================================================================

# Each group's cells start in three short rows about the planned place, and
# the placer puts them on the nearest free sites.
lassign [read_spare_plan $plan_file] groups plan_cells
set group_cells {}
dict for {group cells} $plan_cells {
  lassign [dict get $groups $group] x y
  set offset {0.0 0.0 0.0}
  dict set group_cells $group {}
  foreach cell $cells {
    lassign $cell name master_name
    set master [master_of $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set row [expr {[llength [dict get $group_cells $group]] % 3}]
    set start [lindex $offset $row]
    $inst setLocation [dbu [expr {$x - 1.0 + $start}]] [dbu [expr {$y + ($row - 1) * 0.27}]]
    lset offset $row [expr {$start + [um [$master getWidth]]}]
    $inst setPlacementStatus PLACED
    dict lappend group_cells $group $name
    lappend added $name
  }
}

# ============================================================================
# Placement
# ============================================================================

# A spare cell that abuts a routed cell takes pin access from it, and the
# router then rebuilds that cell's nets too. One free site on either side
# of each spare cell keeps the neighbours' wiring.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [get_cells $added] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $added] -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# ============================================================================
# Tie-off and dont_touch
# ============================================================================

# The tie nets are made after the incremental routing starts, so that it
# routes them.
global_route -start_incremental
foreach name $pair_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set tied [tie_spare_groups $group_cells]
foreach pair $pairs {
  foreach name [lrange $pair 1 2] {
    [$block findInst $name] setDoNotTouch 1
  }
}

global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt
detailed_route \
  -output_drc           $reports/spare_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose              1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/spare_antenna.rpt]

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
set slack [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]

# ============================================================================
# Record
# ============================================================================

# Each group's place is the mean of its cells' centres; its spread is the
# farthest cell from that place.
set change_file [open $reports/spare_cells.rpt w]
puts $change_file [format "%-10s %-8s %9s %9s %7s %7s %6s %9s" group class x y moved spread cells "area um2"]
set worst_move   0.0
set worst_spread 0.0
set total_area   0.0
set total_cells  0
dict for {group names} $group_cells {
  lassign [dict get $groups $group] plan_x plan_y kind
  set centres {}
  set area 0.0
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend centres [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  set cx 0.0
  set cy 0.0
  foreach centre $centres {
    set cx [expr {$cx + [lindex $centre 0] / [llength $centres]}]
    set cy [expr {$cy + [lindex $centre 1] / [llength $centres]}]
  }
  set spread 0.0
  foreach centre $centres {
    set spread [expr {max($spread, abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy))}]
  }
  set moved [expr {abs($cx - $plan_x) + abs($cy - $plan_y)}]
  set worst_move   [expr {max($worst_move, $moved)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  set total_area   [expr {$total_area + $area}]
  incr total_cells [llength $names]
  puts $change_file [format "%-10s %-8s %9.3f %9.3f %7.2f %7.2f %6d %9.3f" $group $kind $cx $cy $moved $spread [llength $names] $area]
}
puts $change_file ""
report_tie_pairs $pairs $change_file
close $change_file

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-32s %10d" "spare groups" [dict size $groups]]
puts $report [format "%-32s %10d" "spare cells, tie cells included" $total_cells]
puts $report [format "%-32s %10.3f um2" "spare cell area" $total_area]
puts $report [format "%-32s %10d" "spare inputs tied" $tied]
puts $report [format "%-32s %10.2f um" "worst group move from plan" $worst_move]
puts $report [format "%-32s %10.2f um" "worst cell from group centre" $worst_spread]
puts $report [format "%-32s %10d" "revision tie cells added" [llength $pairs]]
puts $report [format "%-32s %10d" "router violations" $violations]
puts $report [format "%-32s %10d" "antenna violations" $antennas]
foreach label {"worst slack, slow" "worst hold slack, slow" "worst hold slack, fast"} value $slack {
  puts $report [format "%-32s %10.1f ps" $label $value]
}
close $report

if {$violations > 0} {
  error "the spare cells' routing left $violations violations, see $reports/spare_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations after the spare cells, see $reports/spare_antenna.rpt"
}

write_db $::env(STAGE_OUTPUT)

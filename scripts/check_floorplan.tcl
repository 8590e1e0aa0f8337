# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

# Reads the placed DEF, the synthesized netlist and the flow's settings, and
# fails on any miss. Every item prints PASS or FAIL with its figure.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

set failures 0
set lines    {}

proc result {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A DEF holds no core outline, and the rows that stand for it are cut at the
# macros, so the core is the die less the flow's core margin.
set die  [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [expr {[um [$die xMin]] + $core_margin}]
set core_y0 [expr {[um [$die yMin]] + $core_margin}]
set core_x1 [expr {[um [$die xMax]] - $core_margin}]
set core_y1 [expr {[um [$die yMax]] - $core_margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set stray_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $core_x0 - 1e-3 || [um [$box yMin]] < $core_y0 - 1e-3
      || [um [$box xMax]] > $core_x1 + 1e-3 || [um [$box yMax]] > $core_y1 + 1e-3} {
    lappend stray_rows [$row getName]
  }
}

# ============================================================================
# Outline
# ============================================================================

# The starting utilization counts the synthesized netlist's cells and macros
# over the placed core.
set netlist [open $::env(SYNTH_NETLIST)]
set start_area 0.0
set start_cells 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z]\w*)\s+\\?\S+\s*\($} $line -> cell] && $cell ne "module"} {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      result "netlist cell" 0 "no view of $cell"
      continue
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr start_cells
  }
}
close $netlist

set start_utilization [expr {$start_area / $core_area}]
result "starting utilization" [expr {$start_cells > 0 && abs($start_utilization - $utilization) <= 0.01}] \
  [format "%.2f %% of %d cells, target %.0f %% within 1" [expr {100 * $start_utilization}] $start_cells [expr {100 * $utilization}]]

result "rows inside core" [expr {![llength $stray_rows]}] \
  [expr {[llength $stray_rows] ? "[llength $stray_rows] rows, such as [lindex $stray_rows 0]" : "[llength [$block getRows]] rows"}]

set aspect [expr {$die_width / $die_height}]
result "aspect ratio" [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "%.4f for %.2f x %.2f um, target %.2f within 1 %%" $aspect $die_width $die_height $aspect_ratio]

# ============================================================================
# Macros
# ============================================================================

set site       [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  expr {abs($steps - round($steps)) < 1e-3}
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
}
result "macro count" [expr {[llength $macros] > 0}] "[llength $macros] macros"

set bad_orient {}
set off_grid   {}
set outside    {}
set unplaced   {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1 orient
  set name [$inst getName]
  if {$orient ni {R0 MY}} {
    lappend bad_orient "$name $orient"
  }
  # Bank ways stacked at their own pitch stand on the M4 tracks only.
  if {$bank_way_pitch ne "" && [[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set on_rows 1
    set grid_y  $macro_track_y
  } else {
    set on_rows [on_grid [expr {$y0 - $core_y0}] $row_height]
    set grid_y  $macro_grid_y
  }
  if {![on_grid [expr {$x0 - $core_x0}] $site_width] || !$on_rows || ![on_grid [expr {$y0 - $core_y0}] $grid_y]} {
    lappend off_grid [format "%s at %.3f %.3f" $name $x0 $y0]
  }
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend outside $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced "$name [$inst getPlacementStatus]"
  }
}
result "macro orientation" [expr {![llength $bad_orient]}] \
  [expr {[llength $bad_orient] ? [lindex $bad_orient 0] : "all R0 or MY"}]
result "macro grid" [expr {![llength $off_grid]}] \
  [expr {[llength $off_grid] ? [lindex $off_grid 0] : "sites, rows and the $macro_grid_y um pin grid[expr {$bank_way_pitch ne "" ? ", bank ways on the $macro_track_y um M4 tracks" : ""}]"}]
result "macro inside core" [expr {![llength $outside]}] \
  [expr {[llength $outside] ? [lindex $outside 0] : "all inside"}]
result "macro fixed" [expr {![llength $unplaced]}] \
  [expr {[llength $unplaced] ? [lindex $unplaced 0] : "all fixed"}]

set overlaps {}
foreach a $macros {
  foreach b $macros {
    lassign $a ia ax0 ay0 ax1 ay1
    lassign $b ib bx0 by0 bx1 by1
    if {$ia ne $ib && [$ia getName] < [$ib getName] && $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6
        && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
      lappend overlaps "[$ia getName] [$ib getName]"
    }
  }
}
result "macro overlap" [expr {![llength $overlaps]}] \
  [expr {[llength $overlaps] ? [lindex $overlaps 0] : "none"}]

# ============================================================================
# Channels and keep-outs
# ============================================================================

# Each pin edge (west in R0, east in MY) faces another macro across a channel
# of at least channel_width, never the core edge.
set bad_channels {}
set narrowest 1e9
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1 orient
  set facing core
  if {$orient eq "R0"} {
    set gap [expr {$x0 - $core_x0}]
    foreach other $macros {
      lassign $other oinst ox0 oy0 ox1 oy1
      if {$oinst eq $inst || $oy1 <= $y0 || $oy0 >= $y1 || $ox1 > $x0 + 1e-6} continue
      if {$x0 - $ox1 < $gap} {
        set gap [expr {$x0 - $ox1}]
        set facing macro
      }
    }
  } else {
    set gap [expr {$core_x1 - $x1}]
    foreach other $macros {
      lassign $other oinst ox0 oy0 ox1 oy1
      if {$oinst eq $inst || $oy1 <= $y0 || $oy0 >= $y1 || $ox0 < $x1 - 1e-6} continue
      if {$ox0 - $x1 < $gap} {
        set gap [expr {$ox0 - $x1}]
        set facing macro
      }
    }
  }
  set narrowest [expr {min($narrowest, $gap)}]
  if {$gap < $channel_width - 1e-6 || $facing eq "core"} {
    lappend bad_channels [format "%s faces the %s at %.2f um" [$inst getName] $facing $gap]
  }
}
result "pin edge channels" [expr {![llength $bad_channels]}] \
  [expr {[llength $bad_channels] ? [lindex $bad_channels 0] : [format "narrowest %.2f um" $narrowest]}]

set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc covered {region} {
  lassign $region rx0 ry0 rx1 ry1
  foreach keep_out $::keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$kx0 <= $rx0 + 1e-3 && $ky0 <= $ry0 + 1e-3 && $kx1 >= $rx1 - 1e-3 && $ky1 >= $ry1 - 1e-3} {
      return 1
    }
  }
  return 0
}

proc empty_between {region} {
  lassign $region rx0 ry0 rx1 ry1
  foreach macro $::macros {
    lassign $macro inst x0 y0 x1 y1
    if {$x0 < $rx1 - 1e-6 && $x1 > $rx0 + 1e-6 && $y0 < $ry1 - 1e-6 && $y1 > $ry0 + 1e-6} {
      return 0
    }
  }
  return 1
}

set gaps {}
foreach a $macros {
  lassign $a ia x0 y0 x1 y1
  foreach b $macros {
    lassign $b ib ox0 oy0 ox1 oy1
    set low  [expr {max($y0, $oy0)}]
    set high [expr {min($y1, $oy1)}]
    if {$high > $low && $ox0 - $x1 > 1e-6 && $ox0 - $x1 < $channel_width} {
      lappend gaps [list $x1 $low $ox0 $high]
    }
    set low  [expr {max($x0, $ox0)}]
    set high [expr {min($x1, $ox1)}]
    if {$high > $low && $oy0 - $y1 > 1e-6 && $oy0 - $y1 < $channel_width} {
      lappend gaps [list $low $y1 $high $oy0]
    }
  }
  foreach {region width} [list \
      [list $core_x0 $y0 $x0 $y1] [expr {$x0 - $core_x0}] \
      [list $x1 $y0 $core_x1 $y1] [expr {$core_x1 - $x1}] \
      [list $x0 $core_y0 $x1 $y0] [expr {$y0 - $core_y0}] \
      [list $x0 $y1 $x1 $core_y1] [expr {$core_y1 - $y1}]] {
    if {$width > 1e-6 && $width < $channel_width} {
      lappend gaps $region
    }
  }
}

set open_gaps {}
set checked 0
foreach region [lsort -unique $gaps] {
  if {![empty_between $region]} continue
  incr checked
  if {![covered $region]} {
    lappend open_gaps [format "%.3f %.3f %.3f %.3f" {*}$region]
  }
}
result "narrow gaps kept out" [expr {![llength $open_gaps]}] \
  [expr {[llength $open_gaps] ? "open gap at [lindex $open_gaps 0]" : "$checked gaps, all under a hard blockage"}]

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]; set cy0 [um [$box yMin]]; set cx1 [um [$box xMax]]; set cy1 [um [$box yMax]]
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$cx0 < $kx1 - 1e-6 && $cx1 > $kx0 + 1e-6 && $cy0 < $ky1 - 1e-6 && $cy1 > $ky0 + 1e-6} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result "cells in keep-outs" [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "none"}]

# ============================================================================
# Pins
# ============================================================================

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 1e-3}                    { return west }
  if {$x1 >= $::die_width - 1e-3}     { return east }
  if {$y0 <= 1e-3}                    { return south }
  if {$y1 >= $::die_height - 1e-3}    { return north }
  return inside
}

# pattern, edge, and the stretch of that edge as shares of its length
set rules {
  clk        west  0.0 0.5
  rst_n      south 0.0 0.25
  obs_*      west  0.0 0.5
  stat_*     west  0.5 1.0
  cand_*     north 0.0 1.0
  scan_*     south 0.0 0.3334
}

set misplaced {}
set west_low 1e9
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box  [pin_box $bterm]
  set edge [edge_of $box]
  lassign $box x0 y0 x1 y1
  set ruled 0
  foreach {pattern side low high} $rules {
    if {![string match $pattern $name]} continue
    set ruled 1
    set place [expr {$side in {west east} ? ($y0 + $y1) / 2.0 / $die_height : ($x0 + $x1) / 2.0 / $die_width}]
    if {$edge ne $side || $place < $low || $place > $high} {
      lappend misplaced [format "%s on the %s edge at %.2f" $name $edge $place]
    }
    break
  }
  if {!$ruled} {
    lappend misplaced "$name has no rule"
  }
  if {$edge eq "west" && $name ne "clk"} {
    set west_low [expr {min($west_low, $y0)}]
  }
  incr counted
}
result "pin sides" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins, such as [lindex $misplaced 0]" : "$counted pins"}]

set clock_box [pin_box [$block findBTerm clk]]
result "clock pin southernmost" [expr {[lindex $clock_box 3] <= $west_low}] \
  [format "clk at y %.2f, next west pin at %.2f" [lindex $clock_box 1] $west_low]

# ============================================================================
# Routing layers
# ============================================================================

result "signal layers setting" [expr {$signal_layers eq "M2-M7"}] "signal_layers is $signal_layers"

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
proc layer_index {layer} {
  lsearch $::layer_order [$layer getName]
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set index [layer_index [$box getTechLayer]]
      if {$index < 1 || $index > 6} {
        lappend high_pins "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
result "signal pins M2 to M7" [expr {![llength $high_pins]}] \
  [expr {[llength $high_pins] ? [lindex $high_pins 0] : "all signal pins within M2 to M7"}]

set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [layer_index [$shape getTechLayer]] > 6} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result "signal wires M2 to M7" [expr {![llength $high_wires]}] \
  [expr {[llength $high_wires] ? [lindex $high_wires 0] : "no signal wire above M7"}]

set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_layers "$name missing"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_pin_layers {
    if {$layer ni $layers} {
      lappend supply_layers "$name has no $layer pin"
    }
  }
}
result "supply pins" [expr {![llength $supply_layers]}] \
  [expr {[llength $supply_layers] ? [lindex $supply_layers 0] : "VDD and VSS pins on [join $supply_pin_layers { and }]"}]

# ============================================================================
# Scan chains
# ============================================================================

# A chain is followed from its scan_in port through buffers and inverters to
# the SI pin of the next flop, and on from that flop's QN, to its scan_out.
proc passes_through {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc next_hops {net} {
  set found {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[passes_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set lengths   {}
set broken    {}
set in_chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] is not connected"
    continue
  }
  set hops   [next_hops [$bterm getNet]]
  set length 0
  set last   "scan_in\[$index\]"
  set ended  ""
  while {1} {
    if {[llength $hops] != 1} {
      lappend broken "chain $index splits or stops after $length flops ([llength $hops] next, at $last)"
      break
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    incr length
    if {$length > 1000000} {
      lappend broken "chain $index loops"
      break
    }
    set last [$target getName]
    set qn [[$target findITerm QN] getNet]
    if {$qn eq "NULL"} {
      lappend broken "chain $index stops at [$target getName]"
      break
    }
    set hops [next_hops $qn]
  }
  if {$ended ne "" && $ended ne "scan_out\[$index\]"} {
    lappend broken "chain $index ends at $ended"
  }
  lappend lengths $length
  incr in_chains $length
}

# Spare flip-flops have their scan enable on their group's tie net and
# stay out of the chains.
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne "NULL" && [string match spare_g*_tie [$enable getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

result "scan chain count" [expr {[llength $lengths] == $scan_chains && ![llength $broken]}] \
  [expr {[llength $broken] ? [lindex $broken 0] : "$scan_chains chains from scan_in to scan_out"}]
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest  0
}
result "scan chain lengths" [expr {[llength $lengths] && $longest - $shortest <= 1}] \
  "$shortest to $longest flops"
result "scan flops stitched" [expr {$scan_flops > 0 && $in_chains == $scan_flops}] \
  "$in_chains of $scan_flops scan flops in chains, $spare_flops spare flip-flops left out"

# ============================================================================
# Verdict
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $report $line
}
puts $report [expr {$failures ? "FAILED: $failures checks" : "PASSED: [llength $lines] checks"}]
close $report

foreach line $lines {
  puts $line
}
if {$failures} {
  puts "check_floorplan: $failures of [llength $lines] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $lines] checks passed"
exit 0

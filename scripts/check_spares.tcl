# ============================================================================
# check_spares.tcl : spare groups and revision tie pairs, from release 1.2
# ============================================================================

# Spare cells are the cells named spare_*, in groups spare_gNN, each held by
# its own tie-low cell. A register is a flop outside the groups, and a
# group's centre is the mean of its cells' centres. From release 1.3 on,
# SPARE_USE names the spare cells that a metal change has used and each pin
# that it moved; those cells are judged by that list and the rest as spares.

source [file join [file dirname [info script]] .. flow load.tcl]

# The planner's bounds, um, Manhattan from a register to a group's planned
# place, and the room left for placement to move the group's cells. With
# SPARE_NEAREST set (release 2.0), the bounds hold from each register's
# centre to the centre of the nearest spare cell of every kind, the
# flip-flop included, with no room added.
set plan_bound_control 12.0
set plan_bound_other   24.0
set spare_slack        2.0
set nearest_kinds      [expr {[info exists ::env(SPARE_NEAREST)] && $::env(SPARE_NEAREST)}]
if {$nearest_kinds} {
  set spare_slack 0.0
}
set bound_control      [expr {$plan_bound_control + $spare_slack}]
set bound_other        [expr {$plan_bound_other + $spare_slack}]

set control_units {u_config u_ingress u_dispatch u_output u_request_crossbar u_response_crossbar}

# One group, by name suffix
set group_cells {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  aoi21_0 AOI21x1_ASAP7_75t_L
  oai21_0 OAI21x1_ASAP7_75t_L
  xnor2_0 XNOR2x1_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_L
  sdfh_0  SDFHx1_ASAP7_75t_L
  sdfh_1  SDFHx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

set revision_prefix u_config.u_revision.g_bit
set revision_bits   4
set revision_value  $::env(SPARE_REVISION)
set revision_cells  {u_high TIEHIx1_ASAP7_75t_L u_low TIELOx1_ASAP7_75t_L}

set block [ord::get_db_block]

set failures 0
set lines    {}

proc result {item ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A few of the names found, for the detail of a failed line
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return ": [join [lrange $names 0 2] {, }]"
}

# Pins on a net besides the one given, ports included
proc other_pins {net iterm} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

# ============================================================================
# Plan
# ============================================================================

set plan_name   $::env(SPARE_PLAN)
set plan_groups {}
set plan_cells  0
set plan_errors {}
if {![file exists $plan_name]} {
  lappend plan_errors "$plan_name is missing"
} else {
  set plan_file [open $plan_name]
  set number 0
  foreach line [split [read $plan_file] \n] {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "group" && [llength $fields] == 5
        && [string is double -strict [lindex $fields 2]] && [string is double -strict [lindex $fields 3]]} {
      lassign $fields - name x y class
      dict set plan_groups $name [list $x $y $class]
    } elseif {[lindex $fields 0] eq "cell" && [llength $fields] == 4} {
      incr plan_cells
    } else {
      lappend plan_errors "line $number unread"
    }
  }
  close $plan_file
}

# ============================================================================
# Spare cells used
# ============================================================================

set used        {}
set use_pins    {}
set use_errors  {}
if {[info exists ::env(SPARE_USE)]} {
  if {![file exists $::env(SPARE_USE)]} {
    lappend use_errors "$::env(SPARE_USE) is missing"
  } else {
    set use_file [open $::env(SPARE_USE)]
    set number 0
    foreach line [split [read $use_file] \n] {
      incr number
      if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
      set fields [regexp -all -inline {\S+} $line]
      switch -- [lindex $fields 0] {
        cell {
          if {[llength $fields] == 6} {
            dict set used [lindex $fields 2] [lindex $fields 1]
          } else {
            lappend use_errors "line $number unread"
          }
        }
        pin {
          if {[llength $fields] == 6} {
            lappend use_pins [lrange $fields 2 5]
          } else {
            lappend use_errors "line $number unread"
          }
        }
        net {
          if {[llength $fields] != 4} {
            lappend use_errors "line $number unread"
          }
        }
        register {
          if {[llength $fields] != 3} {
            lappend use_errors "line $number unread"
          }
        }
        default {
          lappend use_errors "line $number unread"
        }
      }
    }
    close $use_file
    if {![dict size $used] || ![llength $use_pins]} {
      lappend use_errors "no cell or pin listed"
    }
  }
}

# ============================================================================
# Groups
# ============================================================================

set groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^(spare_g[0-9]+)_} $name -> group]} {
    dict lappend groups $group $inst
  } else {
    lappend strays $name
  }
}
set groups [dict create {*}[lsort -stride 2 -index 0 [dict get $groups]]]

set layout_names [dict keys $groups]
set plan_names   [lsort [dict keys $plan_groups]]
set missing      [lmap name $plan_names {if {$name in $layout_names} continue; set name}]
set unplanned    [lmap name $layout_names {if {$name in $plan_names} continue; set name}]
if {[llength $plan_errors]} {
  set detail "plan unread[examples $plan_errors]"
} elseif {[llength $missing] || [llength $unplanned]} {
  set detail "[llength $layout_names] in the layout, [llength $plan_names] planned; missing [llength $missing][examples $missing]; not planned [llength $unplanned][examples $unplanned]"
} else {
  set detail "[llength $layout_names] groups, as planned ($plan_cells cells)"
}
result "groups" [expr {![llength $plan_errors] && [llength $layout_names] >= 1 && ![llength $missing] && ![llength $unplanned]}] $detail

# ============================================================================
# Kinds
# ============================================================================

set expected    [lsort -stride 2 -index 0 $group_cells]
set kind_counts {}
set odd_groups  {}
dict for {group insts} $groups {
  set found {}
  foreach inst $insts {
    regexp {^spare_g[0-9]+_(.+)$} [$inst getName] -> suffix
    set master [[$inst getMaster] getName]
    lappend found $suffix $master
    dict incr kind_counts $master
  }
  if {[lsort -stride 2 -index 0 $found] ne $expected} {
    lappend odd_groups $group
  }
}
result "kinds" [expr {[dict size $groups] && ![llength $odd_groups] && ![llength $strays]}] \
  "[dict size $groups] groups, [llength $odd_groups] not of the [expr {[llength $group_cells] / 2}] cells[examples $odd_groups]; [llength $strays] other spare cells[examples $strays]"

# ============================================================================
# Tie-off
# ============================================================================

# Each group's tie net is driven by its tie cell alone and reaches no pin
# outside the group. Clock pins of the flops count as inputs.
set tied       0
set tie_faults {}
dict for {group insts} $groups {
  set net [$block findNet ${group}_tie]
  set tie [$block findInst ${group}_tielo]
  if {$net eq "NULL" || $tie eq "NULL"} {
    lappend tie_faults "$group has no tie net or cell"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend tie_faults "${group}_tie reaches [$inst getName]"
    }
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend drivers $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend tie_faults "${group}_tie reaches a port"
  }
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getInst] ne $tie
      || [[$tie getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
    lappend tie_faults "${group}_tie has [llength $drivers] drivers, not its TIELOx1 alone"
  }
  foreach inst $insts {
    if {$inst eq $tie || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getNet] ne $net} {
        lappend tie_faults "[$inst getName]/[$mterm getName] is not on ${group}_tie"
      } else {
        incr tied
      }
    }
  }
}
result "tied" [expr {$tied > 0 && ![llength $tie_faults]}] \
  "$tied inputs tied, faults [llength $tie_faults][examples $tie_faults]"

# ============================================================================
# Outputs
# ============================================================================

set outputs 0
set loaded  {}
dict for {group insts} $groups {
  foreach inst $insts {
    if {[$inst getName] eq "${group}_tielo" || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      incr outputs
      if {[other_pins [$iterm getNet] $iterm] > 0} {
        lappend loaded "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result "outputs" [expr {$outputs > 0 && ![llength $loaded]}] \
  "$outputs outputs, [llength $loaded] connected[examples $loaded]"

# ============================================================================
# Used spare cells
# ============================================================================

# Each used cell is a spare cell with every input on a net other than its
# group's tie net and its output loaded, and every listed pin is on the
# net that the list gives (or on none, for "-").
if {[info exists ::env(SPARE_USE)]} {
  set use_faults $use_errors
  set used_groups {}
  dict for {name function} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(spare_g[0-9]+)_} $name -> group]} {
      lappend use_faults "$name is no spare cell"
      continue
    }
    dict lappend used_groups $group $name
    set tie [$block findNet ${group}_tie]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || $net eq $tie} {
          lappend use_faults "$name/[$mterm getName] left [expr {$net eq "NULL" ? "open" : "tied"}]"
        }
      } elseif {[other_pins $net $iterm] == 0} {
        lappend use_faults "$name/[$mterm getName] drives nothing"
      }
    }
  }
  foreach pin $use_pins {
    lassign $pin name pin_name old_net new_net
    set inst [$block findInst $name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL"} {
      lappend use_faults "no pin $name/$pin_name"
      continue
    }
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$found ne $new_net} {
      lappend use_faults "$name/$pin_name on $found, not $new_net"
    }
  }
  result "used" [expr {[dict size $used] && ![llength $use_faults]}] \
    "[dict size $used] spare cells used in [dict size $used_groups] groups, [llength $use_pins] pin changes, faults [llength $use_faults][examples $use_faults]"
}

# ============================================================================
# Revision tie pairs
# ============================================================================

set value          0
set revision_found {}
set pair_faults    {}
set bit_cells      {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set connected {}
  set cells     {}
  dict for {kind master_name} $revision_cells {
    set name "$revision_prefix\[$bit\].$kind"
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      lappend pair_faults "no $master_name $name"
      continue
    }
    lappend revision_found $inst
    dict set cells $kind $inst
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [other_pins [$iterm getNet] $iterm] > 0} {
        lappend connected $kind
      }
    }
  }
  if {[dict size $cells] != 2} continue
  if {[llength $connected] != 1} {
    lappend pair_faults "bit $bit has [llength $connected] connected cells"
    continue
  }
  set high [[dict get $cells u_high] getBBox]
  set low  [[dict get $cells u_low] getBBox]
  if {[$high yMin] != [$low yMin] || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
    lappend pair_faults "bit $bit pair apart"
  }
  if {$connected eq "u_high"} {
    set value [expr {$value | (1 << $bit)}]
  }
  lappend bit_cells "$bit:$connected"
}
if {[llength $pair_faults]} {
  set detail "faults [llength $pair_faults][examples $pair_faults]"
} else {
  set detail "REVISION reads $value ([join $bit_cells { }]), pairs abut, expected $revision_value"
}
result "revision pairs" [expr {![llength $pair_faults] && $value == $revision_value}] $detail

# ============================================================================
# dont_touch
# ============================================================================

set kept_objects {}
dict for {group insts} $groups {
  lappend kept_objects {*}$insts
  set net [$block findNet ${group}_tie]
  if {$net ne "NULL"} {
    lappend kept_objects $net
  }
}
foreach name $strays {
  lappend kept_objects [$block findInst $name]
}
lappend kept_objects {*}$revision_found
set loose [lmap object $kept_objects {if {[$object isDoNotTouch]} continue; $object getName}]
result "dont_touch" [expr {[llength $kept_objects] && ![llength $loose]}] \
  "[llength $kept_objects] cells and tie nets, [llength $loose] without[examples $loose]"

# ============================================================================
# Group centres
# ============================================================================

set centres     {}
set group_table {}
set spare_area  0.0
set spare_cells 0
set widest      {{} 0.0}
dict for {group insts} $groups {
  set points {}
  set area   0.0
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set spread 0.0
  foreach point $points {
    set spread [expr {max($spread, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
  }
  if {$spread > [lindex $widest 1]} {
    set widest [list $group $spread]
  }
  lappend centres [list $cx $cy]
  set class [expr {[dict exists $plan_groups $group] ? [lindex [dict get $plan_groups $group] 2] : "-"}]
  lappend group_table [format "INFO group %-10s %-8s %9.3f %9.3f %6d %9.3f %9.2f" $group $class $cx $cy [llength $insts] $area $spread]
  set spare_area [expr {$spare_area + $area}]
  incr spare_cells [llength $insts]
}

# ============================================================================
# Distance
# ============================================================================

# Cell centres of each kind, named by the suffix without its copy number
# and the tie cell left out, in buckets of the larger bound for the
# nearest-kind measure
set bucket     $bound_other
set kinds      {}
set kind_cells {}
dict for {group insts} $groups {
  foreach inst $insts {
    if {![regexp {^spare_g[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} [$inst getName] -> kind] || $kind eq "tielo"} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    dict set kinds $kind 1
    dict lappend kind_cells $kind,[expr {int(floor($cx / $bucket))}],[expr {int(floor($cy / $bucket))}] [list $cx $cy]
  }
}

# Distance to the nearest cell of one kind, Inf past the buckets next to
# the point's own
proc nearest_of {kind x y} {
  set bx [expr {int(floor($x / $::bucket))}]
  set by [expr {int(floor($y / $::bucket))}]
  set nearest Inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key $kind,[expr {$bx + $dx}],[expr {$by + $dy}]
      if {![dict exists $::kind_cells $key]} continue
      foreach cell [dict get $::kind_cells $key] {
        set distance [expr {abs($x - [lindex $cell 0]) + abs($y - [lindex $cell 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  return $nearest
}

set worst [dict create control {{} -1.0} other {{} -1.0}]
set count [dict create control 0 other 0]
set over  0
set worst_kind {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]]} continue
  set plain [string map {\\ {}} $name]
  set unit  [regsub {\[[0-9]+\]$} [lindex [split $plain .] 0] {}]
  if {$unit in $control_units} {
    set class control
    set bound $bound_control
  } else {
    set class other
    set bound $bound_other
  }
  set nearest Inf
  if {$nearest_kinds} {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set nearest -1.0
    set far_kind {}
    foreach kind [dict keys $kinds] {
      set distance [nearest_of $kind $x $y]
      if {$distance > $nearest} {
        set nearest  $distance
        set far_kind $kind
      }
    }
  } else {
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
  }
  dict incr count $class
  if {$nearest > $bound} {
    incr over
  }
  if {$nearest > [lindex [dict get $worst $class] 1]} {
    dict set worst $class [list $plain $nearest]
    if {$nearest_kinds} {
      dict set worst_kind $class $far_kind
    }
  }
}

set registers [expr {[dict get $count control] + [dict get $count other]}]
lassign [dict get $worst control] control_name control_distance
lassign [dict get $worst other] other_name other_distance
set measure [expr {$nearest_kinds ? "to the nearest cell of each of [dict size $kinds] kinds" : "to a group's centre"}]
result "distance" [expr {[llength $centres] && $registers > 0 && $over == 0 && (!$nearest_kinds || [dict size $kinds] == 8)}] \
  [format "control %.2f um, bound %.0f; other %.2f um, bound %.0f; %d of %d registers over, %s" \
    $control_distance $bound_control $other_distance $bound_other $over $registers $measure]

# ============================================================================
# Block totals
# ============================================================================

# Cells as check_cells.tcl counts them, so the spare cells are among them.
set cell_area 0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}

set info_lines {}
if {[info exists used_groups]} {
  dict for {group names} $used_groups {
    set size [llength [dict get $groups $group]]
    lappend info_lines [format "INFO used in %-10s %2d of %2d spare cells, %2d left (%s)" $group [llength $names] \
      [expr {$size - 1}] [expr {$size - 1 - [llength $names]}] [join [lmap name $names {string range $name [string length $group]+1 end}] {, }]]
  }
}
foreach master [lsort [dict keys $kind_counts]] {
  lappend info_lines [format "INFO cells, %-24s %6d" $master [dict get $kind_counts $master]]
}
lappend info_lines [format "INFO %-30s %10d" "spare cells" $spare_cells]
lappend info_lines [format "INFO %-30s %10.3f um2, %.2f %% of %.0f um2" "spare area" \
  $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]
lappend info_lines [format "INFO %-30s %10.2f %% of %d cells" "spare cell share" \
  [expr {$cells ? 100.0 * $spare_cells / $cells : 0.0}] $cells]
lappend info_lines [format "INFO %-30s %10d control, %d other" "registers checked" \
  [dict get $count control] [dict get $count other]]
lappend info_lines [format "INFO %-30s %10.2f um, %s%s" "worst control register" $control_distance $control_name \
  [expr {[dict exists $worst_kind control] ? ", to [dict get $worst_kind control]" : ""}]]
lappend info_lines [format "INFO %-30s %10.2f um, %s%s" "worst other register" $other_distance $other_name \
  [expr {[dict exists $worst_kind other] ? ", to [dict get $worst_kind other]" : ""}]]
lappend info_lines [format "INFO %-30s %10.2f um from its centre, %s" "widest group" [lindex $widest 1] [lindex $widest 0]]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(CHECK_REPORT) w]
foreach line [concat $lines $info_lines] {
  puts $report $line
  puts $line
}
puts $report ""
puts $report [format "INFO group %-10s %-8s %9s %9s %6s %9s %9s" name class "x um" "y um" cells "area um2" "spread um"]
foreach line $group_table {
  puts $report $line
}
close $report

if {$failures} {
  error "check_spares: $failures of [llength $lines] checks failed"
}

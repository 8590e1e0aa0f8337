# ============================================================================
# spare_common.tcl : spare group procedures of the spare stages
# ============================================================================

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# The plan's groups, as a dict of name to {x y class}, and their cells, as
# a dict of group to a list of {name master} in the plan's order.
proc read_spare_plan {plan_file} {
  set groups {}
  set cells  {}
  set handle [open $plan_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
      group {
        lassign $fields - group x y kind
        dict set groups $group [list $x $y $kind]
        dict set cells $group {}
      }
      cell {
        lassign $fields - group name master_name
        if {![dict exists $groups $group]} {
          error "the plan names cell $name before its group $group"
        }
        dict lappend cells $group [list $name $master_name]
      }
      default {
        error "unread line in $plan_file: $line"
      }
    }
  }
  close $handle
  if {![dict size $groups]} {
    error "the plan holds no group"
  }
  list $groups $cells
}

# Every input of a group's cells on the group's tie net, driven by its
# tie-low cell, and every cell and tie net kept by dont_touch. Returns the
# number of inputs tied.
proc tie_spare_groups {group_cells} {
  set block [ord::get_db_block]
  set tied 0
  dict for {group names} $group_cells {
    set tie [$block findInst ${group}_tielo]
    if {$tie eq "NULL"} {
      error "group $group has no tie cell"
    }
    set net [odb::dbNet_create $block ${group}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach name $names {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
          incr tied
        }
      }
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
  }
  return $tied
}

# One line a REVISION tie pair, {bit connected open}, into the channel. A
# pair that does not abut in one row stops the stage.
proc report_tie_pairs {pairs channel} {
  set block [ord::get_db_block]
  foreach pair $pairs {
    lassign $pair bit connected open
    set a [[$block findInst $connected] getBBox]
    set b [[$block findInst $open] getBBox]
    set side [expr {[$a yMin] == [$b yMin] && [$a xMax] == [$b xMin] ? "side by side" : "apart"}]
    puts $channel [format "revision bit %d: %s at %.3f %.3f, open %s at %.3f %.3f, %s" \
      $bit $connected [um [$a xMin]] [um [$a yMin]] $open [um [$b xMin]] [um [$b yMin]] $side]
    if {$side ne "side by side"} {
      error "the tie pair of REVISION bit $bit is not side by side"
    }
  }
}

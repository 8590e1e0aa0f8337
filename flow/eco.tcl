# ============================================================================
# eco.tcl : post-route repair on the routed database
# ============================================================================

# Slack and electrical limits are judged on parasitics extracted from the
# routed wires. What is still short is repaired in place: new and resized
# cells are legalized while every other cell stays locked, the wires of the
# nets whose pins changed or moved are taken up, and the router rebuilds
# them. The stage then extracts and judges again. Every change is listed,
# and a database that needs none passes through untouched.
set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

proc extract {} {
  extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
  if {$::scan_enable_held} {
    use_mode func
  }
}

# Hold at one corner, in the shift mode too where scan_en is held in func
proc hold_slack {corner} {
  set slack [corner_slack $corner min]
  if {$::scan_enable_held} {
    use_mode shift
    set slack [expr {min($slack, [corner_slack $corner min])}]
    use_mode func
  }
  return $slack
}

proc electrical_violations {} {
  set count 0
  set modes func
  if {$::scan_enable_held} {
    lappend modes shift
  }
  foreach mode $modes {
    if {$mode ne "func"} {
      use_mode $mode
    }
    foreach type {max_slew max_capacitance max_fanout} {
      with_output_to_variable text [list report_check_types -$type -violators]
      foreach line [split $text \n] {
        if {[regexp {\(VIOLATED\)} $line]} {
          incr count
        }
      }
    }
    if {$mode ne "func"} {
      use_mode func
    }
  }
  return $count
}

proc figures {} {
  list \
    [corner_slack slow max] [hold_slack slow] [hold_slack fast] \
    [total_negative_slack -max] [electrical_violations]
}

proc cells {} {
  set state {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  return $state
}

proc connections {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# ============================================================================
# Judgement on the routed wires
# ============================================================================

extract
set before [figures]
lassign $before setup_slow hold_slow hold_fast tns electrical

set needed [expr {$setup_slow < $eco_setup_margin || $hold_slow < $eco_hold_margin \
  || $hold_fast < $eco_hold_margin || $electrical > 0}]

set changes {}
set added    {}
set rerouted 0
set after    $before

if {$needed} {

  # ==========================================================================
  # Repair
  # ==========================================================================

  set cells_before [cells]
  set nets_before  {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [connections $net]
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  hold_d_nets 1
  repair_limits
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  if {$scan_enable_held} {
    use_mode shift
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    use_mode func
  }
  hold_d_nets 0

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # ==========================================================================
  # Changes
  # ==========================================================================

  set cells_after [cells]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend changes [list added $name [lindex $state 0]]
      lappend added $name
    } else {
      set old [dict get $cells_before $name]
      if {[lindex $old 0] ne [lindex $state 0]} {
        lappend changes [list resized $name "[lindex $old 0] to [lindex $state 0]"]
      } elseif {$old ne $state} {
        lappend changes [list moved $name [lindex $state 0]]
      }
    }
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend changes [list removed $name [lindex $state 0]]
    }
  }

  # A net is routed again when its pins changed, or when one of its cells
  # moved or changed size.
  set touched {}
  foreach change $changes {
    set inst [$block findInst [lindex $change 1]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
      dict set touched $name $net
    }
  }

  # ==========================================================================
  # Routing
  # ==========================================================================

  if {[dict size $touched]} {
    global_route -start_incremental
    dict for {name net} $touched {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route \
      -output_drc           $reports/eco_drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer    [lindex [split $signal_layers -] 1] \
      -verbose              1
  }

  extract
  set after [figures]
}

run_hook eco

# Every cell that the stage added is listed with the hold buffers, since
# hold repair adds most of them. Where the names are exact, only the cells
# named as hold buffers are.
if {$scan_enable_held} {
  set added [lsearch -all -inline -regexp $added {^(port_)?hold[0-9_]}]
}
set list_file [open $::env(STAGE_DIR)/hold_buffers_eco.txt w]
puts $list_file [join $added \n]
close $list_file

set violations [expr {$rerouted ? [detailed_route_num_drvs] : 0}]
set antennas   [check_antennas -report_file $reports/eco_antenna.rpt]

# ============================================================================
# Record
# ============================================================================

set change_file [open $reports/eco_changes.rpt w]
if {[llength $changes]} {
  foreach change $changes {
    puts $change_file [format "%-8s %-60s %s" {*}$change]
  }
} else {
  puts $change_file "no change: the routed database met the stage's margins"
}
close $change_file

set counts [dict create added 0 resized 0 moved 0 removed 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %10s %10s" "" before after]
foreach label {"worst slack, slow" "worst hold slack, slow" "worst hold slack, fast" "total negative slack"} \
        old [lrange $before 0 3] new [lrange $after 0 3] {
  puts $report [format "%-28s %10.1f %10.1f ps" $label $old $new]
}
puts $report [format "%-28s %10d %10d" "slew, load, fan-out misses" [lindex $before 4] [lindex $after 4]]
dict for {kind count} $counts {
  puts $report [format "%-28s %10d" "cells $kind" $count]
}
puts $report [format "%-28s %10d" "nets routed again" $rerouted]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
close $report

if {$violations > 0} {
  error "the ECO routing left $violations violations, see $reports/eco_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO, see $reports/eco_antenna.rpt"
}
lassign $after setup_slow hold_slow hold_fast
if {$setup_slow < 0 || $hold_slow < 0 || $hold_fast < 0} {
  puts "the ECO left negative slack: setup $setup_slow ps, hold $hold_slow and $hold_fast ps"
}

write_db $::env(STAGE_OUTPUT)

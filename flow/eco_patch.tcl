# ============================================================================
# eco_patch.tcl : functional patch on the routed database
# ============================================================================

set ::clock_tree_built 1
set timing_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

set block   [ord::get_db_block]
set db      [ord::get_db]
set dir     $::env(STAGE_DIR)
set reports $dir/reports

# Every cell of the start database keeps its place. The patch comes from
# flow/eco_diff.py, which compares the cones of the two synthesized netlists
# and names the nets of this database that the new cones can share.
set patch_file $dir/eco_patch.txt

foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc net_of {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the patch names $name, which the database lacks"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "the patch names $name/$pin, which drives no net"
      }
      return $net
    }
    port {
      return [[$block findBTerm $name] getNet]
    }
  }
  error "unknown reference $reference"
}

# ============================================================================
# New cells and connections
# ============================================================================

set added     {}
set endpoints {}
set old_nets  {}
set renamed   {}

set handle [open $patch_file]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    connect {
      lassign $fields - name pin
      set net [net_of [lrange $fields 3 end]]
      [[$block findInst $name] findITerm $pin] connect $net
    }
    endpoint {
      lassign $fields - name pin
      set net  [net_of [lrange $fields 3 end]]
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend old_nets $old
      }
      $iterm disconnect
      $iterm connect $net
      lappend endpoints "$name/$pin"
    }
    rename {
      lassign $fields - name new_name
      [$block findInst $name] rename $new_name
      dict set start_status $new_name [dict get $start_status $name]
      dict unset start_status $name
      lappend renamed [list $name $new_name]
      set endpoints [lmap endpoint $endpoints {string map [list $name/ $new_name/] $endpoint}]
    }
    default {
      error "unread line in $patch_file: $line"
    }
  }
}
close $handle

if {![llength $endpoints]} {
  error "the patch changes no register"
}

# ============================================================================
# Dead logic
# ============================================================================

# A gate of an old cone whose output no longer reaches a pin is removed, and
# so in turn are the gates that fed only it. Registers, clock gates, macros,
# physical cells and cells kept by dont_touch are never taken.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst isPhysicalOnly]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TAPCELL|FILLER)} [$master getName]]} {
    return 0
  }
  return 1
}

set removed  {}
set rerouted {}
set pending  [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} continue
  if {[loads_of $net] > 0} {
    dict set rerouted [$net getName] 1
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  # A cell with a second output that is still read stays.
  set inst    [$driver getInst]
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    }
  }
  set read 0
  foreach output $outputs {
    incr read [loads_of $output]
  }
  if {![removable $inst] || $read > 0} {
    dict set rerouted [$net getName] 1
    continue
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset rerouted [$output getName]
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the drivers of its inputs and the
# loads of its output, new cells included, and is then legalized on free
# sites while every other cell stays locked.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend places [[$driver getInst] getLocation]
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend places [[$other getInst] getLocation]
        }
      }
    }
  }
  return $places
}

set new_insts [lmap name $added {$block findInst $name}]
foreach inst $new_insts {
  $inst setLocation {*}[lindex [neighbours $inst] 0]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set places [neighbours $inst]
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect

# ============================================================================
# Routing
# ============================================================================

# The nets of the new cells and the nets that lost a load are routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}

global_route -start_incremental
dict for {name -} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt
detailed_route \
  -output_drc           $reports/eco_patch_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -verbose              1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas -report_file $reports/eco_patch_antenna.rpt]

# ============================================================================
# Timing on the routed wires
# ============================================================================

extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
set slack [list [corner_slack slow max] [corner_slack slow min] [corner_slack fast min]]

set endpoint_pins [get_pins [lmap name $endpoints {string map {[ \\[ ] \\]} $name}]]
report_checks -to $endpoint_pins -path_delay max -group_path_count [llength $endpoints] \
  -fields {slew cap fanout} > $reports/eco_patch_setup.rpt
report_checks -to $endpoint_pins -path_delay min -group_path_count [llength $endpoints] \
  -fields {slew cap fanout} > $reports/eco_patch_hold.rpt

# ============================================================================
# Record
# ============================================================================

set change_file [open $reports/eco_patch_changes.rpt w]
puts $change_file "Functional ECO from $patch_file"
puts $change_file ""
foreach name $endpoints {
  puts $change_file [format "%-8s %s" endpoint $name]
}
foreach pair $renamed {
  puts $change_file [format "%-8s %s to %s" renamed {*}$pair]
}
foreach name $added {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts $change_file [format "%-8s %-16s %-24s at %.3f %.3f" added $name [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]]]
}
foreach entry $removed {
  puts $change_file [format "%-8s %-16s %s" removed {*}$entry]
}
foreach name [lsort [dict keys $rerouted]] {
  puts $change_file [format "%-8s %s" rerouted $name]
}
close $change_file

set report [open $::env(STAGE_REPORT) w]
puts $report [format "%-28s %10d" "registers changed" [llength $endpoints]]
puts $report [format "%-28s %10d" "registers renamed" [llength $renamed]]
puts $report [format "%-28s %10d" "cells added" [llength $added]]
puts $report [format "%-28s %10d" "cells removed" [llength $removed]]
puts $report [format "%-28s %10d" "nets routed again" [dict size $rerouted]]
puts $report [format "%-28s %10d" "router violations" $violations]
puts $report [format "%-28s %10d" "antenna violations" $antennas]
foreach label {"worst slack, slow" "worst hold slack, slow" "worst hold slack, fast"} value $slack {
  puts $report [format "%-28s %10.1f ps" $label $value]
}
close $report

if {$violations > 0} {
  error "the patch's routing left $violations violations, see $reports/eco_patch_drc.rpt"
}
if {$antennas > 0} {
  error "$antennas antenna violations after the patch, see $reports/eco_patch_antenna.rpt"
}

write_db $::env(STAGE_OUTPUT)

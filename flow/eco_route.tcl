# ============================================================================
# eco_route.tcl : routing, checks and timing of an ECO's changed nets
# ============================================================================

# The incremental routing that global_route -start_incremental opened is
# closed here. The router keeps every sound wire, takes out the branches to
# pins that left a net, and routes what is missing. The new nets are held to
# the named layers. A net that already has wire is left free, because the
# router routes a net anew, all its wire, once its layers are set, and its
# new branch goes where the router finds room.
proc eco_route {new_nets layers prefix} {
  set_net_routing -layers $layers $new_nets
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  detailed_route \
    -output_drc           ${prefix}_drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer    [lindex [split $::signal_layers -] 1] \
    -verbose              1

  set ::eco_violations [detailed_route_num_drvs]
  set ::eco_antennas   [check_antennas -report_file ${prefix}_antenna.rpt]
  set ::eco_faults     [check_wiring]
  set ::eco_prefix     $prefix

  # The wires against the start's, layer by layer. A pin on M1 is reached
  # through V1, so that via layer counts with the routing layers. A change
  # on another layer is reported; one of a cell or of the supply wiring
  # stops the stage.
  write_def ${prefix}_end.def
  lassign [split $layers -] low high
  set allowed {}
  for {set level [expr {[string range $low 1 end] - 1}]} {$level <= [string range $high 1 end]} {incr level} {
    if {$level >= [string range $low 1 end]} {
      lappend allowed M$level
    }
    if {$level < [string range $high 1 end]} {
      lappend allowed V$level
    }
  }
  set ::eco_cells_kept [expr {![catch {exec python3 [file join [file dirname [info script]] wire_diff.py] \
    ${prefix}_start.def ${prefix}_end.def ${prefix}_wires.rpt [join $allowed ,]} ::eco_wire_summary]}]

  extract_parasitics -ext_model_file $::env(KIT_RC_RULES) -for_timing
  set ::eco_slack {}
  foreach {corner delay} {slow max slow min fast max fast min} {
    lappend ::eco_slack [corner_slack $corner $delay]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > ${prefix}_hold.rpt
}

# The start's wires, written before the first edit
proc eco_route_start {prefix} {
  write_def ${prefix}_start.def
}

proc eco_route_record {report} {
  puts $report [format "%-32s %10d" "router violations" $::eco_violations]
  puts $report [format "%-32s %10d" "antenna violations" $::eco_antennas]
  puts $report [format "%-32s %10d" "wiring faults" $::eco_faults]
  foreach line [split $::eco_wire_summary \n] {
    if {[regexp {^(cells|supply|nets|layers)} $line]} {
      puts $report $line
    }
  }
  foreach label {"worst slack, slow" "worst hold slack, slow" "worst slack, fast" "worst hold slack, fast"} value $::eco_slack {
    puts $report [format "%-32s %10.1f ps" $label $value]
  }
}

# The stage stops on any fault that the routing left.
proc eco_route_stop {} {
  if {$::eco_violations > 0} {
    error "the ECO routing left $::eco_violations violations, see $::eco_prefix\_drc.rpt"
  }
  if {$::eco_antennas > 0} {
    error "$::eco_antennas antenna violations after the ECO, see $::eco_prefix\_antenna.rpt"
  }
  if {$::eco_faults > 0} {
    error "$::eco_faults wiring faults after the ECO"
  }
  if {!$::eco_cells_kept} {
    error "the ECO changed cells or supply wiring, see $::eco_prefix\_wires.rpt"
  }
}
